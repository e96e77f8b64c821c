# Bench runs that must fail: release 1.1's register file, and broken copies

BENCH_FAIL := build/bench_fail
BENCH_OLD := $(BENCH_FAIL)/old
BENCH_BROKEN := $(BENCH_FAIL)/broken

# Release 1.1's register file, which waited for the lock's end to carry out
# a REF_COMMIT; the release 1.2 cases must fail on it. Its commit is part of
# the repository's history.
RELEASE_1_1 := 82d3d69

.PHONY: bench-old bench-broken

bench-old:
	@rm -rf $(BENCH_OLD) && mkdir -p $(BENCH_OLD) && cp -r rtl tb $(BENCH_OLD)/
	git show $(RELEASE_1_1):rtl/srs_regs.sv > $(BENCH_OLD)/rtl/srs_regs.sv
	scripts/expect_failure.sh $(BENCH_OLD) \
	  "+test=commit_open +seed=12" "REF_COMMIT during an occasion accepted at copy" \
	  "+test=commit_open_bist +seed=12" "commit during BIST: commit refused"

# Copies of the RTL, each with one fault of tests/broken/, on which the bench
# must fail at the named check
$(BENCH_BROKEN)/%/applied: tests/broken/%.patch $(wildcard rtl/*.sv tb/*.sv)
	@rm -rf $(@D) && mkdir -p $(@D) && cp -r rtl tb $(@D)/
	@patch -s -p1 -d $(@D) --no-backup-if-mismatch < $<
	@touch $@

bench-broken: $(patsubst tests/broken/%.patch,$(BENCH_BROKEN)/%/applied,$(wildcard tests/broken/*.patch))
	scripts/expect_failure.sh $(BENCH_BROKEN)/pending_early "+test=commit_open_bist +seed=12" "pending_shown"
	scripts/expect_failure.sh $(BENCH_BROKEN)/word_at_take "+test=commit_open_bist +seed=12" "differs from the model"
	scripts/expect_failure.sh $(BENCH_BROKEN)/address_write_passes "+test=held_requests +seed=12" \
	  "a REF_ADDR write accepted while a word is held"
	scripts/expect_failure.sh $(BENCH_BROKEN)/address_reset "+test=held_resets +seed=12" \
	  "core reset in BIST mode: REF_ADDR read taken at .* returned 0000"
	scripts/expect_failure.sh $(BENCH_BROKEN)/address_kept "+test=reset_overlap +seed=12" \
	  "where a dropped word leaves REF_ADDR at zero"
