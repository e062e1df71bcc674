# ======================================================================
# risks.mk                      Known risks and port budget figures
# ======================================================================
# Each flat session reads both levels and takes up to 2 GB and a few
# minutes. Run it with -k -j2, so that every session runs, two at a time,
# and any miss fails the target.
RISKS_CORNERS := SS TT FF
RISKS_OUT     := $(MIB_BUILD)/handoff/risks
RISKS_ENV     := $(TARGETS_ENV) MIB_BUILD=$(MIB_BUILD)

.PHONY: handoff-risks risks-wires $(RISKS_CORNERS:%=risks-bank-%) $(RISKS_CORNERS:%=risks-hop-%)
handoff-risks: risks-wires $(RISKS_CORNERS:%=risks-bank-%) $(RISKS_CORNERS:%=risks-hop-%)

$(RISKS_OUT):
	mkdir -p $@

risks-wires: | $(RISKS_OUT)
	set -o pipefail; $(RISKS_ENV) $(TARGETS_OR) scripts/handoff/risks_wires.tcl 2>&1 | tee $(RISKS_OUT)/wires.log

$(RISKS_CORNERS:%=risks-bank-%): risks-bank-%: | $(RISKS_OUT)
	set -o pipefail; $(RISKS_ENV) MIB_CORNER=$* $(TARGETS_STA) scripts/handoff/risks_bank.tcl 2>&1 | tee $(RISKS_OUT)/bank_$*.log

$(RISKS_CORNERS:%=risks-hop-%): risks-hop-%: | $(RISKS_OUT)
	set -o pipefail; $(RISKS_ENV) MIB_CORNER=$* $(TARGETS_STA) scripts/handoff/risks_hop.tcl 2>&1 | tee $(RISKS_OUT)/hop_$*.log
