# Kamacite-SRS build

SHELL := /bin/bash
PYTHON ?= python3

-include flow/flow.mk
-include tools/check.mk
-include tools/equiv.mk
-include scripts/checks.mk

.PHONY: test test-model test-units cases-check bench lock mbist-map mbist-map-check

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

# Write the MBIST map from the synthesized netlists, or check the committed one
mbist-map: build/srs_part/synth/srs_part.v build/srs_top/synth/srs_top.v
	$(PYTHON) scripts/gen_mbist_map.py

mbist-map-check: build/srs_part/synth/srs_part.v build/srs_top/synth/srs_top.v
	$(PYTHON) scripts/gen_mbist_map.py --check
