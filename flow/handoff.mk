# ======================================================================
# handoff.mk                    Hand-off views of both levels
# ======================================================================
HANDOFF_DIR     := $(MIB_BUILD)/handoff
HANDOFF_THREADS ?= 4
handoff_work    := $(HANDOFF_DIR)/work
handoff_py      := $(or $(PYTHON),python3) $(MIB_ROOT)/scripts/handoff/handoff.py

# The run of each level is the latest routed one in runs/README.rst,
# unless given (make handoff HANDOFF_RUN_mib_engine=35). The commit is
# the last change to the design's sources in the checkout that holds
# the databases, unless given as HANDOFF_COMMIT_mib_engine.
HANDOFF_RUN_mib_bank      ?=
HANDOFF_RUN_mib_engine    ?=
HANDOFF_COMMIT_mib_bank   ?=
HANDOFF_COMMIT_mib_engine ?=

handoff_openroad = cd $(MIB_ROOT) && mkdir -p $(handoff_work)/$(1)/logs && set -o pipefail && \
	MIB_LEVEL=$(1) MIB_BUILD=$(MIB_BUILD) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	HANDOFF_WORK=$(handoff_work)/$(1) $(4) \
	openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(MIB_ROOT)/scripts/handoff/$(2).tcl \
	2>&1 | tee $(handoff_work)/$(1)/logs/$(3).log

handoff_stamp = $(handoff_py) stamp $(handoff_work)/$(1)/provenance.json

# ----------------------------------------------------------------------
# Inputs of each level
# ----------------------------------------------------------------------
# The names below come from flow.mk, which must be included first.
# The bank hands out the LEF and Liberty that the top's flow and
# sign-off read. The top's are written here, and its sessions read the
# bank's views.
handoff_source_mib_bank     := $(mib_views)
handoff_source_mib_engine   := $(handoff_work)/mib_engine
handoff_abstract_mib_bank   := $(mib_views)/mib_bank.lef $(mib_bank_views)
handoff_abstract_mib_engine := $(addprefix $(handoff_work)/mib_engine/mib_engine_,ss.lib tt.lib ff.lib)
handoff_needs_mib_engine    := $(mib_views)/mib_bank.lef $(mib_bank_views)

.SECONDEXPANSION:

# ----------------------------------------------------------------------
# Parasitics, netlist, top abstract and pin order
# ----------------------------------------------------------------------
$(handoff_work)/%/views.done: $(MIB_BUILD)/%/final.odb $$(handoff_needs_$$*) \
		$(MIB_ROOT)/scripts/handoff/views.tcl $(MIB_ROOT)/flow/setup.tcl
	rm -f $@
	$(call handoff_openroad,$*,views,views)
	touch $@

# ----------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------
# Each mode is resolved on the routed layout, then read back in a
# session of its own, which must time it as its source.
handoff_sdc_tcl := $(MIB_ROOT)/scripts/handoff/sdc.tcl $(MIB_ROOT)/scripts/handoff/sdc_check.tcl \
	$(MIB_ROOT)/scripts/handoff/handoff.py

handoff_sdc = \
	$(call handoff_openroad,$(1),sdc,sdc_$(2),HANDOFF_MODE=$(2) MIB_CORNERS="SS TT FF") && \
	$(handoff_py) sdc $(handoff_work)/$(1)/$(1).$(2).sdc.raw $(handoff_work)/$(1)/$(1).$(2).sdc \
	  constraints/$(1).$(2).sdc constraints/$(1).sdc && \
	$(call handoff_openroad,$(1),sdc_check,sdc_check_$(2),HANDOFF_MODE=$(2) MIB_CORNERS="SS TT FF")

$(handoff_work)/%/sdc_func.done: $(handoff_work)/%/views.done $(MIB_ROOT)/constraints/%.sdc \
		$(MIB_ROOT)/constraints/%.func.sdc $(handoff_sdc_tcl)
	rm -f $@
	$(call handoff_sdc,$*,func)
	touch $@

$(handoff_work)/%/sdc_shift.done: $(handoff_work)/%/views.done $(MIB_ROOT)/constraints/%.sdc \
		$(MIB_ROOT)/constraints/%.shift.sdc $(handoff_sdc_tcl)
	rm -f $@
	$(call handoff_sdc,$*,shift)
	touch $@

# ----------------------------------------------------------------------
# Timing views of the top, one corner per session
# ----------------------------------------------------------------------
$(handoff_work)/mib_engine/mib_engine_%.lib: $(handoff_work)/mib_engine/views.done \
		$(MIB_ROOT)/constraints/mib_engine.sdc $(MIB_ROOT)/constraints/mib_engine.func.sdc \
		$(MIB_ROOT)/scripts/handoff/timing_model.tcl
	$(call handoff_openroad,mib_engine,timing_model,lib_$*,MIB_CORNER=$$(echo $* | tr a-z A-Z))

# ----------------------------------------------------------------------
# Views and manifest
# ----------------------------------------------------------------------
# Run and commit are looked up on every call, so every view is stamped
# again. The sessions above run only when their inputs change.
.PHONY: handoff-always
$(handoff_work)/%/provenance.json: handoff-always
	mkdir -p $(@D)
	$(handoff_py) provenance $* --build $(MIB_BUILD) --runs $(MIB_ROOT)/runs/README.rst \
	  --run '$(HANDOFF_RUN_$*)' --commit '$(HANDOFF_COMMIT_$*)' --out $@

$(HANDOFF_DIR)/%/MANIFEST: $(MIB_BUILD)/%/final.gds $(MIB_BUILD)/%/final.v $(handoff_work)/%/provenance.json \
		$(handoff_work)/%/views.done $(handoff_work)/%/sdc_func.done $(handoff_work)/%/sdc_shift.done \
		$$(handoff_abstract_$$*) $(MIB_ROOT)/scripts/handoff/handoff.py
	rm -f $@
	mkdir -p $(@D)
	cp $(MIB_BUILD)/$*/final.gds $(@D)/$*.gds.part
	mv $(@D)/$*.gds.part $(@D)/$*.gds
	$(call handoff_stamp,$*) $(MIB_BUILD)/$*/final.v $(@D)/$*.v
	for view in $*_physical.v $*.spef $*.func.sdc $*.shift.sdc; do \
	  $(call handoff_stamp,$*) $(handoff_work)/$*/$$view $(@D)/$$view || exit 1; \
	done
	for view in $*.lef $*_ss.lib $*_tt.lib $*_ff.lib; do \
	  $(call handoff_stamp,$*) $(handoff_source_$*)/$$view $(@D)/$$view || exit 1; \
	done
	cp $(handoff_work)/$*/$*.pins.tsv $(handoff_work)/$*/$*.pin_summary.tsv $(@D)/
	$(handoff_py) manifest $(handoff_work)/$*/provenance.json $(@D)

handoff_steps := $(handoff_work)/%/provenance.json $(handoff_work)/%/views.done \
	$(handoff_work)/%/sdc_func.done $(handoff_work)/%/sdc_shift.done
.NOTINTERMEDIATE: $(handoff_steps)

.PHONY: handoff handoff-bank handoff-engine
handoff-bank:   $(HANDOFF_DIR)/mib_bank/MANIFEST
handoff-engine: $(HANDOFF_DIR)/mib_engine/MANIFEST

handoff: handoff-bank handoff-engine
	column -t -s $$'\t' $(HANDOFF_DIR)/mib_bank/mib_bank.pin_summary.tsv
	column -t -s $$'\t' $(HANDOFF_DIR)/mib_engine/mib_engine.pin_summary.tsv
