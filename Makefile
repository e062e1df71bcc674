# ======================================================================
# Makefile                      Tests, flow and sign-off of both levels
# ======================================================================
SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
JOBS    ?= 8

include flow/flow.mk
include scripts/targets/targets.mk
include scripts/handoff/risks.mk
include flow/handoff.mk

# ----------------------------------------------------------------------
# Model and test cases
# ----------------------------------------------------------------------
.PHONY: model cases cases-check
model:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

# ----------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------
.PHONY: bench xcheck
bench:
	tb/run_local.sh

xcheck:
	tb/xcheck/run.sh

# ----------------------------------------------------------------------
# Sign-off command, function and early constraint checks
# ----------------------------------------------------------------------
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: function-bank function-engine function
function-bank:
	$(SIGNOFF) run signoff/mib_bank.toml -j $(JOBS) --only $(FUNCTION_CHECKS) --out build/signoff/mib_bank.function

function-engine:
	$(SIGNOFF) run signoff/mib_engine.toml -j $(JOBS) --only $(FUNCTION_CHECKS) --out build/signoff/mib_engine.function

function: function-bank function-engine

.PHONY: early-bank early-engine early
early-bank: $(MIB_BUILD)/mib_bank/4_1_global.odb
	$(SIGNOFF) run signoff/mib_bank.toml -j $(JOBS) --early $< --out build/signoff/mib_bank.early

early-engine: $(MIB_BUILD)/mib_engine/synth.v
	$(SIGNOFF) run signoff/mib_engine.toml -j $(JOBS) --early $< --out build/signoff/mib_engine.early

early: early-bank early-engine

# ----------------------------------------------------------------------
# Sign-off of both levels, from a clean checkout
# ----------------------------------------------------------------------
# The top reads the bank's GDS and views, not its verdict, so each level
# is judged on its own and a miss at one does not stop the other. Every
# run writes its figures to runs/signoff.csv. The project's own target
# checks follow, and the target fails if any of the three parts did.
.PHONY: signoff signoff-bank signoff-engine
signoff-bank: bank-gds bank-abstract
	$(SIGNOFF) run signoff/mib_bank.toml -j $(JOBS) --record

signoff-engine: $(MIB_BUILD)/mib_engine/final.gds
	$(SIGNOFF) run signoff/mib_engine.toml -j $(JOBS) --record

signoff:
	status=0; \
	$(MAKE) --no-print-directory -k signoff-bank signoff-engine || status=1; \
	$(MAKE) --no-print-directory -k targets || status=1; \
	exit $$status

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------
.PHONY: ci
ci:
	scripts/ci.sh
