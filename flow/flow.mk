# ======================================================================
# flow.mk                       Implementation targets for both levels
# ======================================================================
MIB_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME   ?= /opt/orfs/flow
MIB_THREADS ?= 8
MIB_BUILD   := $(MIB_ROOT)/build

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------
# Both levels read the whole RTL, and synthesis elaborates from the top
# module down. At the top, mib_bank is kept as a black box.
MIB_BANK_SOURCES   ?= $(sort $(wildcard $(MIB_ROOT)/rtl/*.sv))
MIB_ENGINE_SOURCES ?= $(MIB_BANK_SOURCES)

# The platform config overwrites DONT_USE_CELLS, so it is given on the
# command line. DFFHQx4 has no scan twin, and RVT cells are kept for the
# clock gate and the port driver alone.
MIB_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

export TMPDIR := /tmp

# ----------------------------------------------------------------------
# Synthesis (ORFS)
# ----------------------------------------------------------------------
mib_orfs = cd $(MIB_ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(MIB_ROOT)/flow/$(1).mk WORK_HOME=$(MIB_BUILD)/$(1)/orfs \
	NUM_CORES=$(MIB_THREADS) MIB_ROOT=$(MIB_ROOT) DONT_USE_CELLS='$(MIB_DONT_USE)' \
	MIB_BANK_SOURCES='$(MIB_BANK_SOURCES)' MIB_ENGINE_SOURCES='$(MIB_ENGINE_SOURCES)' $(2)

mib_results = $(MIB_BUILD)/$(1)/orfs/results/asap7/$(1)/base

# The bank's netlist changes with its own files only.
MIB_BANK_OWN := $(addprefix $(MIB_ROOT)/rtl/,mib_pkg.sv mib_secded_pkg.sv mib_clock_gate.sv mib_row_ram.sv \
	mib_secded_encode.sv mib_secded_decode.sv mib_bank_slot.sv mib_bank.sv)
$(MIB_BUILD)/mib_bank/synth.v: $(MIB_BANK_OWN)
$(MIB_BUILD)/mib_engine/synth.v: $(MIB_ENGINE_SOURCES) $(MIB_ROOT)/flow/synth_blackbox.tcl
# ORFS does not see a change of its config, so each run starts clean.
# The run stops at the netlist, since its database step would need the
# bank's LEF at the top.
$(MIB_BUILD)/%/synth.v: $(MIB_ROOT)/flow/%.mk
	$(call mib_orfs,$*,clean_synth)
	$(call mib_orfs,$*,$(call mib_results,$*)/1_2_yosys.v)
	cp $(call mib_results,$*)/1_2_yosys.v $@

# ----------------------------------------------------------------------
# Own stages (OpenROAD)
# ----------------------------------------------------------------------
mib_openroad = cd $(MIB_ROOT) && mkdir -p $(MIB_BUILD)/$(1)/logs && set -o pipefail && \
	MIB_LEVEL=$(1) MIB_BUILD=$(MIB_BUILD) MIB_THREADS=$(MIB_THREADS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(4) \
	openroad -no_init -no_splash -threads $(MIB_THREADS) -exit $(MIB_ROOT)/flow/$(2).tcl \
	2>&1 | tee $(MIB_BUILD)/$(1)/logs/$(3).log

mib_common = $(MIB_ROOT)/flow/setup.tcl $(MIB_ROOT)/flow/checks.tcl $(MIB_ROOT)/flow/status_masks.tcl $(MIB_ROOT)/flow/settings_%.tcl \
	$(MIB_ROOT)/constraints/%.sdc $(MIB_ROOT)/constraints/%.func.sdc

$(MIB_BUILD)/%/2_floorplan.odb: $(MIB_BUILD)/%/synth.v $(MIB_ROOT)/flow/floorplan_%.tcl $(MIB_ROOT)/flow/scan_swap.tcl $(mib_common)
	$(call mib_openroad,$*,floorplan_$*,2_floorplan)

$(MIB_BUILD)/%/3_pdn.odb: $(MIB_BUILD)/%/2_floorplan.odb $(MIB_ROOT)/flow/pdn_%.tcl $(mib_common)
	$(call mib_openroad,$*,pdn_$*,3_pdn)

$(MIB_BUILD)/%/4_1_global.odb: $(MIB_BUILD)/%/3_pdn.odb $(MIB_ROOT)/flow/global_place.tcl $(MIB_ROOT)/flow/pins_%.tcl $(mib_common)
	$(call mib_openroad,$*,global_place,4_1_global)

$(MIB_BUILD)/%/4_2_repair.odb: $(MIB_BUILD)/%/4_1_global.odb $(MIB_ROOT)/flow/repair.tcl $(mib_common)
	$(call mib_openroad,$*,repair,4_2_repair)

$(MIB_BUILD)/%/4_place.odb: $(MIB_BUILD)/%/4_2_repair.odb $(MIB_ROOT)/flow/detail_place.tcl $(mib_common)
	$(call mib_openroad,$*,detail_place,4_3_detail)

# ----------------------------------------------------------------------
# Scan, clock tree and routing (OpenROAD)
# ----------------------------------------------------------------------
# The repair stages load SS and FF together, so that setup is held at
# SS while hold is mended at FF.
mib_two_corners := MIB_CORNERS="SS FF"

$(MIB_BUILD)/%/5_1_scan.odb: $(MIB_BUILD)/%/4_place.odb $(MIB_ROOT)/flow/scan_chains_%.tcl $(MIB_ROOT)/flow/scan_stitch.tcl $(mib_common)
	$(call mib_openroad,$*,scan_chains_$*,5_1_scan)

$(MIB_BUILD)/%/5_2_cts.odb: $(MIB_BUILD)/%/5_1_scan.odb $(MIB_ROOT)/flow/cts.tcl $(MIB_ROOT)/flow/clock_tree.tcl $(MIB_ROOT)/flow/scan_stitch.tcl $(mib_common)
	$(call mib_openroad,$*,cts,5_2_cts)

$(MIB_BUILD)/%/5_3_repair.odb: $(MIB_BUILD)/%/5_2_cts.odb $(MIB_ROOT)/flow/cts_repair.tcl $(mib_common)
	$(call mib_openroad,$*,cts_repair,5_3_repair,$(mib_two_corners))

$(MIB_BUILD)/%/6_1_grt.odb: $(MIB_BUILD)/%/5_3_repair.odb $(MIB_ROOT)/flow/global_route.tcl $(mib_common)
	$(call mib_openroad,$*,global_route,6_1_grt,$(mib_two_corners))

$(MIB_BUILD)/%/6_2_route.odb: $(MIB_BUILD)/%/6_1_grt.odb $(MIB_ROOT)/flow/detail_route.tcl $(mib_common)
	$(call mib_openroad,$*,detail_route,6_2_route)

# Two passes of the timing ECO; the second mends what the first's own
# edits and reroutes left, or passes its database on unchanged.
$(MIB_BUILD)/%/6_3_eco.odb: $(MIB_BUILD)/%/6_2_route.odb $(MIB_ROOT)/flow/eco_timing.tcl $(mib_common)
	$(call mib_openroad,$*,eco_timing,6_3_eco_1,$(mib_two_corners) MIB_ECO_PASS=1)
	$(call mib_openroad,$*,eco_timing,6_3_eco,$(mib_two_corners) MIB_ECO_PASS=2)

$(MIB_BUILD)/%/final.odb $(MIB_BUILD)/%/final.def $(MIB_BUILD)/%/final.v $(MIB_BUILD)/%/final.spef: \
		$(MIB_BUILD)/%/6_3_eco.odb $(MIB_ROOT)/flow/finish.tcl $(mib_common)
	$(call mib_openroad,$*,finish,6_4_finish,MIB_ROUTED=$<)

# ----------------------------------------------------------------------
# GDS (KLayout)
# ----------------------------------------------------------------------
# The macros of the platform have no layout, so their cells stay empty
# in the GDS. At the top, the routed bank's own GDS fills each copy.
mib_platform      := $(FLOW_HOME)/platforms/asap7
mib_cell_lefs     := $(mib_platform)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL R,$(mib_platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
mib_cell_gds      := $(foreach vt,L SL R,$(mib_platform)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
mib_macro_lefs_mib_bank   := $(mib_platform)/lef/fakeram7_64x256.lef
mib_macro_lefs_mib_engine := $(mib_platform)/lef/fakeregfile_64x64.lef $(MIB_BUILD)/mib_bank/views/mib_bank.lef
mib_macro_gds_mib_engine  := $(MIB_BUILD)/mib_bank/final.gds

# KLayout finds the LEFs relative to the DEF's folder. With make -j the
# file may come before the level's first stage, so its folder is made.
$(MIB_BUILD)/%/klayout.lyt: $(mib_platform)/KLayout/asap7.lyt
	mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --reference-dir $(MIB_BUILD)/$* --lef-files $(mib_cell_lefs) $(mib_macro_lefs_$*)

.SECONDEXPANSION:
$(MIB_BUILD)/%/final.gds: $(MIB_BUILD)/%/final.def $(MIB_BUILD)/%/klayout.lyt $$(mib_macro_gds_$$*)
	cd $(MIB_BUILD)/$* && set -o pipefail && GDS_ALLOW_EMPTY='fake.*' klayout -zz \
	  -rd design_name=$* -rd in_def=final.def -rd in_files="$(mib_cell_gds) $(mib_macro_gds_$*)" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=final.part.gds -rd tech_file=klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee logs/6_5_gds.log
	mv $(MIB_BUILD)/$*/final.part.gds $@

# ----------------------------------------------------------------------
# Bank abstract for the top
# ----------------------------------------------------------------------
mib_views      := $(MIB_BUILD)/mib_bank/views
mib_bank_views := $(mib_views)/mib_bank_ss.lib $(mib_views)/mib_bank_tt.lib $(mib_views)/mib_bank_ff.lib

# One session for each corner, from the routed bank.
$(mib_views)/mib_bank_ss.lib: $(MIB_BUILD)/mib_bank/final.odb $(MIB_ROOT)/flow/abstract.tcl
	$(call mib_openroad,mib_bank,abstract,7_abstract_ss,MIB_CORNER=SS)

$(mib_views)/mib_bank_tt.lib: $(MIB_BUILD)/mib_bank/final.odb $(MIB_ROOT)/flow/abstract.tcl
	$(call mib_openroad,mib_bank,abstract,7_abstract_tt,MIB_CORNER=TT)

$(mib_views)/mib_bank_ff.lib: $(MIB_BUILD)/mib_bank/final.odb $(MIB_ROOT)/flow/abstract.tcl
	$(call mib_openroad,mib_bank,abstract,7_abstract_ff,MIB_CORNER=FF)

$(mib_views)/mib_bank.lef: $(mib_views)/mib_bank_ss.lib

# The top reads the bank through its abstract from the floorplan on.
$(MIB_BUILD)/mib_engine/2_floorplan.odb: $(mib_views)/mib_bank.lef $(mib_views)/mib_bank_ss.lib

# ----------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------
mib_env = MIB_LEVEL=$(1) MIB_BUILD=$(MIB_BUILD) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

# Clock arrivals and routed timing, one corner per session.
$(MIB_BUILD)/%/reports/clock_final_ss.rpt $(MIB_BUILD)/%/reports/clock_final_tt.rpt \
		$(MIB_BUILD)/%/reports/clock_final_ff.rpt: $(MIB_BUILD)/%/final.odb $(MIB_ROOT)/flow/clock_report.tcl
	for corner in SS TT FF; do \
	  $(call mib_openroad,$*,clock_report,8_clock_$$corner,MIB_CORNER=$$corner MIB_TAG=final MIB_ODB=$<) || exit 1; \
	done

$(MIB_BUILD)/%/reports/final_func_ss.rpt: $(MIB_BUILD)/%/final.odb $(MIB_ROOT)/flow/final_report.tcl
	for corner in SS TT FF; do for mode in func shift; do \
	  $(call mib_openroad,$*,final_report,8_timing_$${mode}_$$corner,MIB_CORNER=$$corner MIB_MODE=$$mode MIB_ODB=$<) || exit 1; \
	done; done

# The routed picture is cut to 32 colours to keep it small.
$(MIB_BUILD)/%/routed.png: $(MIB_BUILD)/%/final.odb $(MIB_ROOT)/flow/image.tcl
	cd $(MIB_ROOT) && QT_QPA_PLATFORM=offscreen MIB_ODB=$< MIB_IMAGE=$(MIB_BUILD)/$*/routed_full.png \
	openroad -gui -no_init -no_splash -exit flow/image.tcl
	convert $(MIB_BUILD)/$*/routed_full.png -resize 420x -colors 32 PNG8:$@

$(MIB_BUILD)/%/check_targets.log: $(MIB_BUILD)/%/4_place.odb $(MIB_ROOT)/flow/check_targets.tcl
	cd $(MIB_ROOT) && set -o pipefail && $(call mib_env,$*) \
	openroad -no_init -no_splash -exit flow/check_targets.tcl 2>&1 | tee $@.part
	mv $@.part $@

$(MIB_BUILD)/%/placed.png: $(MIB_BUILD)/%/4_place.odb $(MIB_ROOT)/flow/image.tcl
	cd $(MIB_ROOT) && QT_QPA_PLATFORM=offscreen MIB_ODB=$< MIB_IMAGE=$@ \
	openroad -gui -no_init -no_splash -exit flow/image.tcl

mib_stages := $(MIB_BUILD)/%/synth.v $(MIB_BUILD)/%/2_floorplan.odb $(MIB_BUILD)/%/3_pdn.odb \
	$(MIB_BUILD)/%/4_1_global.odb $(MIB_BUILD)/%/4_2_repair.odb $(MIB_BUILD)/%/4_place.odb \
	$(MIB_BUILD)/%/5_1_scan.odb $(MIB_BUILD)/%/5_2_cts.odb $(MIB_BUILD)/%/5_3_repair.odb \
	$(MIB_BUILD)/%/6_1_grt.odb $(MIB_BUILD)/%/6_2_route.odb $(MIB_BUILD)/%/6_3_eco.odb \
	$(MIB_BUILD)/%/final.odb $(MIB_BUILD)/%/final.def $(MIB_BUILD)/%/final.v $(MIB_BUILD)/%/final.spef \
	$(MIB_BUILD)/%/final.gds $(MIB_BUILD)/%/klayout.lyt
.NOTINTERMEDIATE: $(mib_stages)
.PRECIOUS: $(mib_stages)

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------
.PHONY: bank-synth bank-global bank-place bank-abstract
bank-synth:    $(MIB_BUILD)/mib_bank/synth.v
bank-global:   $(MIB_BUILD)/mib_bank/4_1_global.odb
bank-place:    $(MIB_BUILD)/mib_bank/4_place.odb
bank-abstract: $(mib_views)/mib_bank.lef $(mib_bank_views)

.PHONY: bank-scan bank-cts bank-route bank-final bank-gds bank-reports bank-routed-image
bank-scan:   $(MIB_BUILD)/mib_bank/5_1_scan.odb
bank-cts:    $(MIB_BUILD)/mib_bank/5_3_repair.odb
bank-route:  $(MIB_BUILD)/mib_bank/6_2_route.odb
bank-final:  $(MIB_BUILD)/mib_bank/final.odb
bank-gds:    $(MIB_BUILD)/mib_bank/final.gds
bank-reports: $(MIB_BUILD)/mib_bank/reports/clock_final_ss.rpt $(MIB_BUILD)/mib_bank/reports/final_func_ss.rpt
bank-routed-image: $(MIB_BUILD)/mib_bank/routed.png

.PHONY: bank-check bank-image
bank-check: $(MIB_BUILD)/mib_bank/check_targets.log
bank-image: $(MIB_BUILD)/mib_bank/placed.png

# The target check of every landing, on the bank through global
# placement, whose stages stop on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply.
.PHONY: bank-targets
bank-targets: $(MIB_BUILD)/mib_bank/4_1_global.odb
	cd $(MIB_ROOT) && $(call mib_env,mib_bank) MIB_ODB=$< \
	openroad -no_init -no_splash -exit flow/check_targets.tcl

.PHONY: engine-synth engine-global engine-place engine-check engine-image
engine-synth:  $(MIB_BUILD)/mib_engine/synth.v
engine-global: $(MIB_BUILD)/mib_engine/4_1_global.odb
engine-place:  $(MIB_BUILD)/mib_engine/4_place.odb
engine-check:  $(MIB_BUILD)/mib_engine/check_targets.log
engine-image:  $(MIB_BUILD)/mib_engine/placed.png
