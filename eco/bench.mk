# Release 1.2 ECO: the bench on the patched copy, on release 1.1 and on broken copies

ECO_BENCH := $(ECO_BUILD)/bench
ECO_OLD := $(ECO_BUILD)/old
ECO_BROKEN := $(ECO_BUILD)/broken

.PHONY: eco-bench eco-bench-old eco-bench-broken

# Every run of the sign-off list, the error-injection runs and the
# four-state runs, on the patched RTL with the patched bench
eco-bench: $(ECO_SRC)/applied
	BENCH_PROJECT=$(CURDIR) BENCH_OUT=$(ECO_BENCH) $(ECO_SRC)/tb/run_bench.sh

# The failing case on release 1.1's RTL, where it must fail
eco-bench-old: $(ECO_SRC)/applied
	@rm -rf $(ECO_OLD) && mkdir -p $(ECO_OLD) && cp -r rtl $(ECO_SRC)/tb $(ECO_OLD)/
	eco/expect_failure.sh $(ECO_OLD) \
	  "+test=commit_open +seed=12" "REF_COMMIT during an occasion accepted at copy" \
	  "+test=commit_open_bist +seed=12" "commit during BIST: commit refused"

# Copies of the patched RTL, each with one fault of eco/broken/, on which
# the bench must fail at the named check
$(ECO_BROKEN)/%/applied: eco/broken/%.patch $(ECO_SRC)/applied
	@rm -rf $(@D) && mkdir -p $(@D) && cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(@D)/
	@patch -s -p1 -d $(@D) --no-backup-if-mismatch < $<
	@touch $@

eco-bench-broken: $(patsubst eco/broken/%.patch,$(ECO_BROKEN)/%/applied,$(wildcard eco/broken/*.patch))
	eco/expect_failure.sh $(ECO_BROKEN)/pending_early "+test=commit_open_bist +seed=12" "pending_shown"
	eco/expect_failure.sh $(ECO_BROKEN)/word_at_take "+test=commit_open_bist +seed=12" "differs from the model"
	eco/expect_failure.sh $(ECO_BROKEN)/address_write_passes "+test=held_requests +seed=12" \
	  "a REF_ADDR write accepted while a word is held"
	eco/expect_failure.sh $(ECO_BROKEN)/address_reset "+test=held_resets +seed=12" \
	  "core reset in BIST mode: REF_ADDR read taken at .* returned 0000"
	eco/expect_failure.sh $(ECO_BROKEN)/address_kept "+test=reset_overlap +seed=12" \
	  "where a dropped word leaves REF_ADDR at zero"
