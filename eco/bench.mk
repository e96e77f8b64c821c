# ECO bench: every run of the sign-off list, the error-injection runs and
# the four-state runs, on the patched RTL with the patched bench

ifneq ($(wildcard eco/rtl.patch),)

ECO_BENCH := $(ECO_BUILD)/bench

eco-bench: $(ECO_SRC)/applied
	BENCH_PROJECT=$(CURDIR) BENCH_OUT=$(ECO_BENCH) $(ECO_SRC)/tb/run_bench.sh

endif
