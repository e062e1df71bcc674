# ======================================================================
# targets.mk                    Project checks of the remaining targets
# ======================================================================
SHELL         := /bin/bash
TARGETS_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
TARGETS_BUILD := $(TARGETS_ROOT)/build
TARGETS_OUT   := $(TARGETS_BUILD)/targets
TARGETS_ENV   := cd $(TARGETS_ROOT) && TMPDIR=/tmp MIB_BUILD=build PLATFORM_DIR=$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
TARGETS_STA   := sta -no_init -no_splash -threads 4 -exit
TARGETS_OR    := openroad -no_init -no_splash -threads 4 -exit

# Each check writes its log, and make stops on the first miss unless -k
# is given. A check that cannot run fails as well.
targets_log = 2>&1 | tee $(TARGETS_OUT)/$(1).log

.PHONY: targets targets-bank targets-engine
targets: targets-bank targets-engine

targets-bank: targets-slvt-bank targets-utilization targets-power-bank targets-scan-bank targets-clock-slew-bank \
	targets-mode-bank

targets-engine: targets-slvt-engine targets-channels targets-power-engine targets-scan-engine targets-flat \
	targets-clock-slew-engine targets-mode-engine

$(TARGETS_OUT):
	mkdir -p $@

# ----------------------------------------------------------------------
# SLVT share, partition utilization, channels
# ----------------------------------------------------------------------
.PHONY: targets-slvt-bank targets-slvt-engine targets-utilization targets-channels
targets-slvt-bank: | $(TARGETS_OUT)
	set -o pipefail; $(TARGETS_ENV) MIB_LEVEL=mib_bank $(TARGETS_STA) scripts/targets/slvt_share.tcl $(call targets_log,slvt_mib_bank)

targets-slvt-engine: | $(TARGETS_OUT)
	set -o pipefail; $(TARGETS_ENV) MIB_LEVEL=mib_engine $(TARGETS_STA) scripts/targets/slvt_share.tcl $(call targets_log,slvt_mib_engine)

targets-utilization: | $(TARGETS_OUT)
	set -o pipefail; $(TARGETS_ENV) $(TARGETS_OR) scripts/targets/utilization.tcl $(call targets_log,utilization_mib_bank)

targets-channels: | $(TARGETS_OUT)
	set -o pipefail; $(TARGETS_ENV) $(TARGETS_OR) scripts/targets/channels.tcl $(call targets_log,channels_mib_engine)

# ----------------------------------------------------------------------
# Idle power and read latency
# ----------------------------------------------------------------------
# These checks honour MIB_BUILD, so that they can run on a copy of the
# routed views. The gate-level workload run also measures the read
# latency at the bank ports, which read_latency.txt keeps. Both checks
# of the bank run after the simulation, and the target fails when either
# of them does.
POWER_OUT := $(or $(MIB_BUILD),build)/targets
POWER_ENV := $(TARGETS_ENV) MIB_BUILD=$(or $(MIB_BUILD),build)
power_log  = 2>&1 | tee $(POWER_OUT)/$(1).log

$(POWER_OUT)/cells/cells.v: $(TARGETS_ROOT)/scripts/targets/cell_models.sh
	$(POWER_ENV) scripts/targets/cell_models.sh $(POWER_OUT)/cells

$(POWER_OUT)/power:
	mkdir -p $@

.PHONY: targets-power-bank targets-power-engine targets-latency
targets-power-bank: $(POWER_OUT)/cells/cells.v | $(POWER_OUT)/power
	set -o pipefail; $(POWER_ENV) scripts/targets/power_sim.sh mib_bank $(POWER_OUT)/power/mib_bank $(call power_log,power_sim_mib_bank)
	status=0; \
	( set -o pipefail; $(POWER_ENV) MIB_LEVEL=mib_bank MIB_ACTIVITY=$(POWER_OUT)/power/mib_bank \
	  $(TARGETS_STA) scripts/targets/idle_power.tcl $(call power_log,idle_power_mib_bank) ) || status=1; \
	( set -o pipefail; $(POWER_ENV) scripts/targets/read_latency.sh $(POWER_OUT)/power/mib_bank/read_latency.txt \
	  $(call power_log,read_latency) ) || status=1; \
	exit $$status

targets-latency: | $(POWER_OUT)/power
	set -o pipefail; $(POWER_ENV) scripts/targets/read_latency.sh $(POWER_OUT)/power/mib_bank/read_latency.txt $(call power_log,read_latency)

# The top is measured by the sign-off power check, once over each window,
# which reads build/ whatever MIB_BUILD says. The banks' standard cells
# come from the bank's check, so that check runs first and must pass.
targets-power-engine: targets-power-bank | $(POWER_OUT)/power
	set -o pipefail; $(POWER_ENV) scripts/targets/engine_power.sh $(POWER_OUT)/power/mib_engine \
	  $(POWER_OUT)/idle_power_mib_bank.log $(call power_log,idle_power_mib_engine)

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------
.PHONY: targets-scan-bank targets-scan-engine
targets-scan-bank: $(TARGETS_OUT)/cells/cells.v | $(TARGETS_OUT)
	set -o pipefail; $(TARGETS_ENV) scripts/targets/scan_shift.sh mib_bank build/targets/scan/mib_bank $(call targets_log,scan_mib_bank)

targets-scan-engine: $(TARGETS_OUT)/cells/cells.v | $(TARGETS_OUT)
	set -o pipefail; $(TARGETS_ENV) scripts/targets/scan_shift.sh mib_engine build/targets/scan/mib_engine $(call targets_log,scan_mib_engine)

# ----------------------------------------------------------------------
# Slew in the clock tree
# ----------------------------------------------------------------------
# Sign-off reads the slew at register clock pins at TT only. The flow's
# own limit on clock paths is held here at every pin of the final tree,
# at each corner and in each mode.
clock_slew = status=0; for mode in func shift; do for corner in SS TT FF; do \
	  ( set -o pipefail; $(TARGETS_ENV) MIB_LEVEL=$(1) MIB_MODE=$$mode MIB_CORNER=$$corner \
	    $(TARGETS_STA) scripts/targets/clock_tree_slew.tcl 2>&1 | tee $(TARGETS_OUT)/clock_slew_$(1)_$${mode}_$$corner.log ) || status=1; \
	done; done; exit $$status

.PHONY: targets-clock-slew-bank targets-clock-slew-engine
targets-clock-slew-bank: | $(TARGETS_OUT)
	$(call clock_slew,mib_bank)

targets-clock-slew-engine: | $(TARGETS_OUT)
	$(call clock_slew,mib_engine)

# ----------------------------------------------------------------------
# Setup checks in each mode
# ----------------------------------------------------------------------
# Every register and SRAM data pin that case analysis leaves free must
# have a setup check in both modes.
mode_checks = status=0; for mode in func shift; do \
	  ( set -o pipefail; $(TARGETS_ENV) MIB_LEVEL=$(1) MIB_MODE=$$mode \
	    $(TARGETS_STA) scripts/targets/mode_checks.tcl 2>&1 | tee $(TARGETS_OUT)/mode_checks_$(1)_$$mode.log ) || status=1; \
	done; exit $$status

.PHONY: targets-mode-bank targets-mode-engine
targets-mode-bank: | $(TARGETS_OUT)
	$(call mode_checks,mib_bank)

targets-mode-engine: | $(TARGETS_OUT)
	$(call mode_checks,mib_engine)

# ----------------------------------------------------------------------
# Flat timing across both levels
# ----------------------------------------------------------------------
# One session for each mode and corner. Every session runs, and the
# target fails when any of them does.
.PHONY: targets-flat
targets-flat: | $(TARGETS_OUT)
	status=0; for mode in func shift; do for corner in SS TT FF; do \
	  ( set -o pipefail; $(TARGETS_ENV) MIB_MODE=$$mode MIB_CORNER=$$corner $(TARGETS_STA) scripts/targets/flat_timing.tcl \
	    2>&1 | tee $(TARGETS_OUT)/flat_$${mode}_$$corner.log ) || status=1; \
	done; done; exit $$status
