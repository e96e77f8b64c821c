#!/usr/bin/env bash
# Top-level testbench runs

set -u

# The bench may run from a patched copy of rtl/ and tb/, named by its own
# place, while the cases and the tool include are read from the project
sources=$(cd "$(dirname "$0")/.." && pwd)
cd "${BENCH_PROJECT:-$sources}"

out=${BENCH_OUT:-build/srs_tb/bench}
cpus=${BENCH_CPUS:-0-3}
period=0.9042
passed=0
failed=0
mkdir -p "$out"
bench=$(cd "$out" && pwd)/verilator/srs_tb

# Name every file of the list from the project root
list=tb/srs_tb.f
if [ "$sources" != "$(pwd)" ]; then
  list=$out/srs_tb.f
  sed -e "s#^\([a-z]\)#$sources/\1#" -e "s#^-y #-y $sources/#" "$sources/tb/srs_tb.f" > "$list"
fi

# One entry per run, as the sign-off configuration lists them
runs=(
  "+test=workload +seed=1"
  "+test=mbist,revision +seed=2"
  "+test=image +seed=3"
  "+test=long_prefix +seed=4"
  "+test=reference_write +seed=5"
  "+test=resets,report_held_resets +seed=6"
  "+test=reset_cdc +seed=7"
  "+test=settings +seed=8"
  "+test=backpressure,report_held +seed=9"
  "+test=late +seed=10"
  "+test=comb +seed=11"
  "+test=commit_open,commit_open_bist,held_requests,held_resets,lock_end,reset_overlap +seed=12"
)
four_state_run="+test=reset_cdc +seed=7"

# Name a run after its plusargs
label() {
  echo "$1" | sed -e 's/+//g' -e 's/ /,/g'
}

# Judge a log: the last line of the bench, not of the simulator, is the verdict
verdict() {
  local log=$1
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed|ERROR' "$log"
}

echo "== build in Verilator"
started=$(date +%s.%N)
if ! verilator --binary --timing -j 4 -Wno-fatal --top-module srs_tb -f "$list" \
     --Mdir "$out/verilator" -o srs_tb > "$out/build.log" 2>&1; then
  echo "FAIL build, see $out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "built in $(echo "$(date +%s.%N) - $started" | bc | xargs printf '%.0f') s"

# Every run in Verilator, one at a time, with its time
total=0
for args in "${runs[@]}"; do
  name=$(label "$args")
  log="$out/$name.log"
  started=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/verilator/srs_tb" $args "+period_ns=$period" > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $started" | bc)
  total=$(echo "$total + $seconds" | bc)
  grep -E '^FIGURE' "$log"
  if verdict "$log"; then
    printf 'PASS %-32s %6.2f s\n' "$name" "$seconds"
    passed=$((passed + 1))
  else
    printf 'FAIL %-32s %6.2f s, see %s\n' "$name" "$seconds" "$log"
    grep -E 'ERROR|%Error|Assertion' "$log" | head -3
    failed=$((failed + 1))
  fi
done
printf 'Verilator runs together: %.1f s\n' "$total"

# One short run in the four-state simulator of the tool include, on at most four CPUs
name="four_state_$(label "$four_state_run")"
log="$out/$name.log"
echo "== $name"
started=$(date +%s.%N)
printf 'four-state:\n\t$(call simulate,$(LIST),$(TOP),$(SEED)) $(ARGS)\n' |
  taskset -c "$cpus" make -s --no-print-directory -f tools/tools.mk -f - four-state \
    LIST="$list" TOP=srs_tb SEED=1 ARGS="$four_state_run +period_ns=$period" > "$log" 2>&1
seconds=$(echo "$(date +%s.%N) - $started" | bc)
if verdict "$log"; then
  printf 'PASS %-32s %6.2f s\n' "$name" "$seconds"
  passed=$((passed + 1))
else
  printf 'FAIL %-32s %6.2f s, see %s\n' "$name" "$seconds" "$log"
  failed=$((failed + 1))
fi

# Each check must fail on a fault injected at the ports or on a broken case
faults=(
  "1 backpressure valid_held"
  "2 backpressure data_held"
  "3 reference_write rpt_tlast is"
  "4 reference_write differs from the model"
  "5 mbist for another node left as"
  "6 reset_cdc during the reset|ID read at .* returned"
  "7 reset_cdc later than the bound"
  "8 mbist cycles after the core reset"
  "9 mbist cycles into the core reset"
  "10 mbist rpt_tvalid is 1"
  "11 mbist scan_out is"
  "12 long_prefix BUSY after ARM"
  "13 reference_write pending_shown"
  "14 backpressure OVERFLOW is 0"
  "15 backpressure DROP_COUNT"
  "16 mbist MBIST_FAIL"
  "17 mbist ARM during memory BIST not refused"
  "18 mbist power-up: index 014"
  "19 long_prefix no report for"
  "20 reference_write first request of a commit during an occasion was accepted"
  "21 mbist index 011 reads"
  "23 workload more than the 39456 of a symbol"
  "24 comb COMB mask: index 01a reads"
  "25 backpressure last_held"
  "26 workload beat_rate"
  "27 mbist reset: a report beat offered"
  "28 report_held REPORT_HELD set in the STATUS read driven at .* after the last beat was taken"
  "29 report_held_resets ring reset with a report held: STATUS read taken at .* REPORT_HELD 0 where 1"
  "30 revision REVISION read accepted while a core transfer is open"
  "31 report_held REPORT_HELD set in the STATUS read driven at .* before the first report was queued"
)

# Expect a run to end in a failure that names the check
expect_failure() {
  local name=$1 pattern=$2 log=$3 seconds=$4
  if grep -q 'BENCH FAIL' "$log" && grep -q -E "$pattern" "$log" && ! grep -q '^BENCH PASS' "$log"; then
    printf 'PASS %-32s %6.2f s, caught: %s\n' "$name" "$seconds" "$(grep -m1 ERROR "$log" | sed 's/.*ERROR //')"
    passed=$((passed + 1))
  else
    printf 'FAIL %-32s %6.2f s, not caught as expected, see %s\n' "$name" "$seconds" "$log"
    failed=$((failed + 1))
  fi
}

for entry in "${faults[@]}"; do
  read -r number test pattern <<< "$entry"
  name="fault$number,test=$test"
  log="$out/$name.log"
  started=$(date +%s.%N)
  "$out/verilator/srs_tb" "+test=$test" +seed=1 "+fault=$number" "+period_ns=$period" > "$log" 2>&1
  expect_failure "$name" "$pattern" "$log" "$(echo "$(date +%s.%N) - $started" | bc)"
done

# Broken cases, read from a copy of the case folder
broken=$out/broken_cases
rm -rf "$broken"
mkdir -p "$broken/tests"
cp -r tests/cases "$broken/tests/cases"
rm "$broken/tests/cases/short/profile.hex"
sed -i '2{s/0$/!/;s/[1-9a-f]$/0/;s/!$/1/}' "$broken/tests/cases/long_prefix/expected.hex"
for entry in "backpressure cannot read .*profile.hex" "long_prefix differs from expected.hex"; do
  read -r test pattern <<< "$entry"
  name="broken_case,test=$test"
  log="$out/$name.log"
  started=$(date +%s.%N)
  (cd "$broken" && "$bench" "+test=$test" +seed=1 "+period_ns=$period") > "$log" 2>&1
  expect_failure "$name" "$pattern" "$log" "$(echo "$(date +%s.%N) - $started" | bc)"
done

# A late-path case whose report lies below lag 1,024, in a second copy
late=$out/broken_late_case
rm -rf "$late"
mkdir -p "$late/tests"
cp -r tests/cases "$late/tests/cases"
cp tests/cases/short/* "$late/tests/cases/long_prefix_late/"
name="broken_late,test=long_prefix"
log="$out/$name.log"
started=$(date +%s.%N)
(cd "$late" && "$bench" +test=long_prefix +seed=1 "+period_ns=$period") > "$log" 2>&1
expect_failure "$name" "long_prefix_late reports lag" "$log" "$(echo "$(date +%s.%N) - $started" | bc)"

# Each leading-edge case replaced by one that does not test its rule
swaps=(
  "single_d584 short image does not report the path 72 lags after its image"
  "image_1050 single_d900 image does not report a path without a lag of its own"
  "repeats_late long_prefix_late late does not report the block 1 path"
  "gap image_1050 late reports the same with the gap"
  "two_paths long_prefix late two_paths reports the same without its second run"
  "comb4 short comb reports the same without its comb"
  "saturation short comb saturation has no pair|so block 0 starts with a shift"
  "short single_d900 backpressure has no guard and scale with a falling first run"
)
for entry in "${swaps[@]}"; do
  read -r target source test pattern <<< "$entry"
  swapped=$out/swapped_cases
  rm -rf "$swapped"
  mkdir -p "$swapped/tests"
  cp -r tests/cases "$swapped/tests/cases"
  cp "tests/cases/$source"/* "$swapped/tests/cases/$target/"
  name="swapped_$target,test=$test"
  log="$out/$name.log"
  started=$(date +%s.%N)
  (cd "$swapped" && "$bench" "+test=$test" +seed=1 "+period_ns=$period") > "$log" 2>&1
  expect_failure "$name" "$pattern" "$log" "$(echo "$(date +%s.%N) - $started" | bc)"
done

# An unknown control output in the four-state simulator
name="four_state_fault22,test=mbist"
log="$out/$name.log"
started=$(date +%s.%N)
printf 'four-state:\n\t$(call simulate,$(LIST),$(TOP),$(SEED)) $(ARGS)\n' |
  taskset -c "$cpus" make -s --no-print-directory -f tools/tools.mk -f - four-state \
    LIST="$list" TOP=srs_tb SEED=1 ARGS="+test=mbist +seed=1 +fault=22 +period_ns=$period" > "$log" 2>&1
expect_failure "$name" "rpt_tlast x is unknown" "$log" "$(echo "$(date +%s.%N) - $started" | bc)"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
