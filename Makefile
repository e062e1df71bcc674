# ======================================================================
# Makefile                      Tests, flow and sign-off of both levels
# ======================================================================
SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
JOBS    ?= 8

include flow/flow.mk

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
FUNCTION_CHECKS ?= lock,design,bench,mutants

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
# Continuous integration
# ----------------------------------------------------------------------
CI_STEPS := model cases-check xcheck function bank-global bank-targets early

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
