#!/usr/bin/env bash
# Core reset during a search: Verilator, then the four-state simulator

set -u
cd "$(dirname "$0")/../.."

out=${RESET_BUILD:-build/reset}
list=${RESET_LIST:-tests/reset/core_reset.f}
cpus=${RESET_CPUS:-0-3}
passed=0
failed=0
mkdir -p "$out"

# Judge a run by its status, its last line and any error in its log, because
# the four-state simulator goes on after a failed assertion
verdict() {
  local status=$1 log=$2
  [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)" = "BENCH PASS" ] &&
    ! grep -q -i -E 'BENCH FAIL|%Error|ERROR|assertion failed' "$log"
}

judge() {
  local status=$1 name=$2 log=$3
  grep -E 'rst_n fell|ERROR|%Error|Assertion|resets in block' "$log" | head -40
  if verdict "$status" "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name, see $log"
    failed=$((failed + 1))
  fi
}

# Build with the design's assertions on
echo "== build in Verilator from $list"
if ! taskset -c "$cpus" verilator --binary --timing --assert -j 4 -Wno-fatal --top-module tb_core_reset \
     -f "$list" --Mdir "$out/verilator" -o sim > "$out/build.log" 2>&1; then
  echo "FAIL build, see $out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Resets in the multiply step of block 0, then of block 1
for block in 0 1; do
  name="block$block"
  echo "== $name in Verilator"
  taskset -c "$cpus" "$out/verilator/sim" "+block=$block" > "$out/$name.log" 2>&1
  judge $? "$name" "$out/$name.log"
done

# The same in the four-state simulator of tools/tools.mk
for block in 0 1; do
  name="block${block}_four_state"
  echo "== $name"
  printf 'four-state:\n\t$(call simulate,$(LIST),$(TOP),$(SEED)) $(ARGS)\n' |
    taskset -c "$cpus" make -s --no-print-directory -f tools/tools.mk -f - four-state \
      LIST="$list" TOP=tb_core_reset SEED=1 ARGS="+block=$block" > "$out/$name.log" 2>&1
  judge "${PIPESTATUS[1]}" "$name" "$out/$name.log"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
