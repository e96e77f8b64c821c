#!/usr/bin/env bash
# Bench runs that must fail

set -u
if [ $# -lt 3 ] || [ $(( ($# - 1) % 2 )) -ne 0 ]; then
  echo "usage: $0 FOLDER PLUSARGS PATTERN [PLUSARGS PATTERN ...]" >&2
  exit 2
fi
folder=$(cd "$1" && pwd)
shift
period=0.9042
cpus=${BENCH_CPUS:-0-3}
passed=0
failed=0

# Point the file list at the copy in the folder
sed -e "s#^\([a-z]\)#$folder/\1#" -e "s#^-y #-y $folder/#" "$folder/tb/srs_tb.f" > "$folder/srs_tb.f"

# Build without optimization, since each run is made once
echo "== build of $folder in Verilator"
started=$(date +%s)
if ! taskset -c "$cpus" verilator --binary --timing -j 4 -Wno-fatal --top-module srs_tb -f "$folder/srs_tb.f" \
     -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$folder/verilator" -o srs_tb \
     > "$folder/build.log" 2>&1; then
  echo "FAIL build, see $folder/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "built in $(( $(date +%s) - started )) s"

# Run each from the project root and match its first error
while [ $# -gt 0 ]; do
  args=$1
  pattern=$2
  shift 2
  name=$(echo "$args" | sed -e 's/+//g' -e 's/ /,/g')
  log=$folder/$name.log
  echo "== $name"
  started=$(date +%s.%N)
  # shellcheck disable=SC2086
  taskset -c "$cpus" "$folder/verilator/srs_tb" $args "+period_ns=$period" > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $started" | bc)
  first_error=$(grep -m1 ' ERROR ' "$log")
  if grep -q '^BENCH FAIL' "$log" && ! grep -q '^BENCH PASS' "$log" && echo "$first_error" | grep -q -E "$pattern"; then
    printf 'PASS %-36s %6.2f s, failed as expected:\n     %s\n' "$name" "$seconds" "${first_error#* ERROR }"
    passed=$((passed + 1))
  else
    printf 'FAIL %-36s %6.2f s, did not fail first on "%s", see %s\n' "$name" "$seconds" "$pattern" "$log"
    [ -n "$first_error" ] && echo "     first error: ${first_error#* ERROR }"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
