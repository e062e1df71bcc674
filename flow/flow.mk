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

$(MIB_BUILD)/mib_bank/synth.v: $(MIB_BANK_SOURCES)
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

mib_common = $(MIB_ROOT)/flow/setup.tcl $(MIB_ROOT)/flow/checks.tcl $(MIB_ROOT)/flow/settings_%.tcl \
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
# Bank abstract for the top
# ----------------------------------------------------------------------
mib_views      := $(MIB_BUILD)/mib_bank/views
mib_bank_views := $(mib_views)/mib_bank_ss.lib $(mib_views)/mib_bank_tt.lib $(mib_views)/mib_bank_ff.lib

$(mib_views)/mib_bank_ss.lib: $(MIB_BUILD)/mib_bank/4_place.odb $(MIB_ROOT)/flow/abstract.tcl
	$(call mib_openroad,mib_bank,abstract,5_abstract_ss,MIB_CORNER=SS)

$(mib_views)/mib_bank_tt.lib: $(MIB_BUILD)/mib_bank/4_place.odb $(MIB_ROOT)/flow/abstract.tcl
	$(call mib_openroad,mib_bank,abstract,5_abstract_tt,MIB_CORNER=TT)

$(mib_views)/mib_bank_ff.lib: $(MIB_BUILD)/mib_bank/4_place.odb $(MIB_ROOT)/flow/abstract.tcl
	$(call mib_openroad,mib_bank,abstract,5_abstract_ff,MIB_CORNER=FF)

$(mib_views)/mib_bank.lef: $(mib_views)/mib_bank_ss.lib

# The top reads the bank through its abstract from the floorplan on.
$(MIB_BUILD)/mib_engine/2_floorplan.odb: $(mib_views)/mib_bank.lef $(mib_views)/mib_bank_ss.lib

# ----------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------
mib_env = MIB_LEVEL=$(1) MIB_BUILD=$(MIB_BUILD) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

$(MIB_BUILD)/%/check_targets.log: $(MIB_BUILD)/%/4_place.odb $(MIB_ROOT)/flow/check_targets.tcl
	cd $(MIB_ROOT) && set -o pipefail && $(call mib_env,$*) \
	openroad -no_init -no_splash -exit flow/check_targets.tcl 2>&1 | tee $@.part
	mv $@.part $@

$(MIB_BUILD)/%/placed.png: $(MIB_BUILD)/%/4_place.odb $(MIB_ROOT)/flow/image.tcl
	cd $(MIB_ROOT) && QT_QPA_PLATFORM=offscreen MIB_ODB=$< MIB_IMAGE=$@ \
	openroad -gui -no_init -no_splash -exit flow/image.tcl

.NOTINTERMEDIATE: $(MIB_BUILD)/%/synth.v $(MIB_BUILD)/%/2_floorplan.odb $(MIB_BUILD)/%/3_pdn.odb \
	$(MIB_BUILD)/%/4_1_global.odb $(MIB_BUILD)/%/4_2_repair.odb $(MIB_BUILD)/%/4_place.odb
.PRECIOUS: $(MIB_BUILD)/%/synth.v $(MIB_BUILD)/%/2_floorplan.odb $(MIB_BUILD)/%/3_pdn.odb \
	$(MIB_BUILD)/%/4_1_global.odb $(MIB_BUILD)/%/4_2_repair.odb $(MIB_BUILD)/%/4_place.odb

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------
.PHONY: bank-synth bank-global bank-place bank-abstract
bank-synth:    $(MIB_BUILD)/mib_bank/synth.v
bank-global:   $(MIB_BUILD)/mib_bank/4_1_global.odb
bank-place:    $(MIB_BUILD)/mib_bank/4_place.odb
bank-abstract: $(mib_views)/mib_bank.lef $(mib_bank_views)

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
