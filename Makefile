# Kamacite-SRS build

SHELL := /bin/bash
PYTHON ?= python3

-include flow/flow.mk
-include tools/check.mk
-include tools/equiv.mk
-include scripts/checks.mk
-include scripts/pins.mk
-include scripts/handoff.mk
-include eco/eco.mk
-include eco/bench.mk
-include scripts/bench.mk
-include scripts/spares.mk
-include scripts/causes.mk
-include scripts/classes.mk

.PHONY: test test-model test-units cases-check bench lock mbist-map mbist-map-check scan-maps scan-maps-check scan-map-part-check \
  mutant-tests mutant-tests-part mutant-tests-top mutant-tests-fold powerup

# Run the model's own tests and the unit benches
test: test-model test-units cases-check

test-model:
	$(PYTHON) model/test_model.py

test-units:
	tests/unit/fft/run.sh
	tests/unit/part/run.sh
	tests/unit/spine/run.sh
	tests/reset/run.sh

# Tests of the sign-off draw's surviving mutants: each must pass on the RTL
# and fail on its mutant, or the mutant must be proved equivalent.
mutant-tests: mutant-tests-part mutant-tests-top mutant-tests-fold

mutant-tests-part:
	tests/mutants/part/run.sh

mutant-tests-top:
	tests/mutants/top/run.sh

mutant-tests-fold:
	tests/mutants/fold/run.sh

# Power-up with one reset alone (design review row E6); the core reset alone
# fails, as the interface asks both resets to overlap (listed in README.md)
powerup:
	tests/powerup/run.sh

# Check that the committed cases equal what the model writes
cases-check:
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) model/gen_extra_cases.py --check
	$(PYTHON) tests/mutants/top/gen_copy_cases.py --check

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

# Scan chain maps of both levels, kept in doc/scan as the flow's scan stitch
# wrote them, and their check against the built maps
scan-maps: build/srs_part/6_scan_stitch.odb build/srs_top/6_scan_stitch.odb
	$(PYTHON) scripts/scan_maps.py

scan-maps-check: build/srs_part/6_scan_stitch.odb build/srs_top/6_scan_stitch.odb
	$(PYTHON) scripts/scan_maps.py --check

scan-map-part-check: build/srs_part/6_scan_stitch.odb
	$(PYTHON) scripts/scan_maps.py --check srs_part
