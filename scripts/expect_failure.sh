#!/usr/bin/env bash
# Bench runs that must fail on a copy of the sources

set -u
if [ $# -lt 3 ] || [ $(( ($# - 1) % 2 )) -ne 0 ]; then
  echo "usage: $0 FOLDER PLUSARGS PATTERN [PLUSARGS PATTERN ...]" >&2
  exit 2
fi
folder=$1
shift
period=0.9042
passed=0
failed=0

# Build without optimization, which takes a third of the time of the full
# build for runs made once
echo "== build of $folder in Verilator"
sed -e "s#^\([a-z]\)#$folder/\1#" -e "s#^-y #-y $folder/#" "$folder/tb/srs_tb.f" > "$folder/srs_tb.f"
if ! verilator --binary --timing -j 4 -Wno-fatal --top-module srs_tb -f "$folder/srs_tb.f" \
     -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$folder/verilator" -o srs_tb \
     > "$folder/build.log" 2>&1; then
  echo "FAIL build, see $folder/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Each run must stop on a failed check that matches its pattern
while [ $# -gt 0 ]; do
  args=$1
  pattern=$2
  shift 2
  name=$(echo "$args" | sed -e 's/+//g' -e 's/ /,/g')
  log=$folder/$name.log
  started=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$folder/verilator/srs_tb" $args "+period_ns=$period" > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $started" | bc)
  grep -E '^FIGURE' "$log"
  if grep -q 'BENCH FAIL' "$log" && grep -q -E "$pattern" "$log" && ! grep -q '^BENCH PASS' "$log"; then
    printf 'PASS %-36s %6.2f s, failed as expected: %s\n' "$name" "$seconds" \
      "$(grep -m1 ERROR "$log" | sed 's/.*ERROR //')"
    passed=$((passed + 1))
  else
    printf 'FAIL %-36s %6.2f s, did not fail on "%s", see %s\n' "$name" "$seconds" "$pattern" "$log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
