# Kamacite-SRS build

SHELL := /bin/bash
PYTHON ?= python3

-include flow/flow.mk
-include tools/check.mk
-include tools/equiv.mk

.PHONY: test test-model test-units cases-check bench lock

# Run the model's own tests and the unit benches
test: test-model test-units cases-check

test-model:
	$(PYTHON) model/test_model.py

test-units:
	tests/unit/fft/run.sh
	tests/unit/part/run.sh
	tests/unit/spine/run.sh

# Check that the committed cases equal what the model writes
cases-check:
	$(PYTHON) model/gen_cases.py --check

# Run every top-level bench run in the simulator
bench:
	tb/run_bench.sh

# Compare the locked limits
lock:
	signoff lock
