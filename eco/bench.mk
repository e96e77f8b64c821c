# ECO bench: the patched copy, and the new tests on release 1.4's RTL

ifneq ($(wildcard eco/rtl.patch),)

ECO_BENCH := $(ECO_BUILD)/bench
ECO_OLD := $(ECO_BUILD)/old

.PHONY: eco-bench-old

# Every run of the sign-off list, the error-injection runs and the
# four-state runs, on the patched RTL with the patched bench
eco-bench: $(ECO_SRC)/applied
	BENCH_PROJECT=$(CURDIR) BENCH_OUT=$(ECO_BENCH) $(ECO_SRC)/tb/run_bench.sh

# The new tests on release 1.4's RTL with the patched bench, where each
# must fail at its named check
eco-bench-old: $(ECO_SRC)/applied
	@rm -rf $(ECO_OLD) && mkdir -p $(ECO_OLD) && cp -r rtl $(ECO_SRC)/tb $(ECO_OLD)/
	eco/expect_failure.sh $(ECO_OLD) \
	  "+test=revision +seed=2" "revision: ERROR REVISION: index 002 reads 0000, expected 0001" \
	  "+test=report_held +seed=9" "report_held: ERROR held_shown: STATUS read driven at .* reads REPORT_HELD 0, with a report offered from .* and still held" \
	  "+test=report_held_resets +seed=6" "report_held_resets: ERROR held_shown: STATUS read driven at .* reads REPORT_HELD 0, with a report offered from .* and still held"

endif
