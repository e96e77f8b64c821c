#!/usr/bin/env bash
# Power-up with one reset: four-state runs, then random start states

set -u
cd "$(dirname "$0")/../.."

out=${POWERUP_BUILD:-build/powerup}
cpus=${POWERUP_CPUS:-0-3}
seeds=${POWERUP_SEEDS:-100}
list=tests/powerup/powerup.f
passed=0
failed=0
mkdir -p "$out"

# Judge a log by the bench's own closing lines
verdict() {
  local log=$1
  grep -q '^BENCH PASS' "$log" && grep -q -E '^powerup_[a-z]+: [0-9]+ passed, 0 failed' "$log" &&
    ! grep -q -E 'BENCH FAIL|%Error|FATAL' "$log"
}

report() {
  local name=$1 log=$2
  grep -E ' FAIL |unknown|note:|inside:' "$log" | head -30
  if verdict "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name, see $log"
    failed=$((failed + 1))
  fi
}

# Each reset alone in the four-state simulator of the tool include
for pulsed in core ring; do
  name="four_state_$pulsed"
  log="$out/$name.log"
  echo "== $name: power-up with the $pulsed reset pulsed, the other never asserted"
  printf 'four-state:\n\t$(call simulate,$(LIST),$(TOP),$(SEED)) $(ARGS)\n' |
    taskset -c "$cpus" make -s --no-print-directory -f tools/tools.mk -f - four-state \
      LIST="$list" TOP=srs_powerup_tb SEED=1 ARGS="+pulsed=$pulsed" > "$log" 2>&1
  report "$name" "$log"
done

# The core reset alone from random start states, as silicon powers up
echo "== build in Verilator with random start states"
if ! verilator --binary --timing -j "${POWERUP_JOBS:-4}" -Wno-fatal --x-initial unique --x-assign unique \
     --top-module srs_powerup_tb -f "$list" --Mdir "$out/verilator" -o sim > "$out/build.log" 2>&1; then
  echo "FAIL build, see $out/build.log"
  failed=$((failed + 1))
else
  random_failed=0
  for seed in $(seq 1 "$seeds"); do
    log="$out/random_core_$seed.log"
    taskset -c "$cpus" "$out/verilator/sim" +pulsed=core "+verilator+seed+$seed" +verilator+rand+reset+2 \
      > "$log" 2>&1
    if verdict "$log"; then
      echo "start state $seed: pass, $(grep -m1 'inside:' "$log" | sed 's/.*inside: //')"
    else
      echo "start state $seed: FAIL, $(grep -m1 'inside:' "$log" | sed 's/.*inside: //')"
      grep -E ' FAIL ' "$log" | head -5
      random_failed=$((random_failed + 1))
    fi
  done
  if [ "$random_failed" -eq 0 ]; then
    echo "PASS random_core: $seeds start states"
    passed=$((passed + 1))
  else
    echo "FAIL random_core: $random_failed of $seeds start states"
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
