#!/usr/bin/env bash
# Partition testbenches in Verilator

set -u
cd "$(dirname "$0")/../../.."

benches="mbist ring_window accum"
out=build/part/unit
passed=0
failed=0
mkdir -p "$out"

for units in ${*:-package}; do
  work="$out/units_$units"
  mkdir -p "$work"

  # Copy the package with BFLY_UNITS set to the argument, if one is given
  if [ "$units" = package ]; then
    package=rtl/srs_pkg.sv
  else
    package="$work/srs_pkg.sv"
    sed "s/parameter int BFLY_UNITS = [0-9]*;/parameter int BFLY_UNITS = $units;/" rtl/srs_pkg.sv > "$package"
  fi

  for bench in $benches; do
    echo "== tb_$bench, BFLY_UNITS from $units"
    sed "s#^rtl/srs_pkg.sv\$#$package#" "tests/unit/part/$bench.f" > "$work/$bench.f"

    # Build the bench
    if ! verilator --binary --timing -j 4 -Wno-fatal --top-module "tb_$bench" \
         -f "$work/$bench.f" -Mdir "$work/tb_$bench" > "$work/tb_$bench.build.log" 2>&1; then
      echo "FAIL tb_$bench: build, see $work/tb_$bench.build.log"
      failed=$((failed + 1))
      continue
    fi

    # Run it and keep the log
    "$work/tb_$bench/Vtb_$bench" 2>&1 | tee "$work/tb_$bench.log" | grep -E "^tb_|Error|error|Assertion"
    if [ "${PIPESTATUS[0]}" -eq 0 ] && grep -q "^tb_$bench: 1 passed, 0 failed" "$work/tb_$bench.log"; then
      passed=$((passed + 1))
    else
      echo "FAIL tb_$bench, see $work/tb_$bench.log"
      failed=$((failed + 1))
    fi
  done
done

# Run the same benches in the four-state simulator of tools/tools.mk, on at
# most four CPUs
if [ $# -eq 0 ]; then
  work="$out/four_state"
  mkdir -p "$work"
  for bench in $benches; do
    echo "== tb_$bench, four-state"
    taskset -c "${PART_CPUS:-0-3}" make -s --no-print-directory -f tools/tools.mk -f tests/unit/part/four_state.mk \
      four-state LIST="tests/unit/part/$bench.f" TOP="tb_$bench" SEED=1 > "$work/tb_$bench.log" 2>&1
    status=$?
    grep -E "^tb_|Error|error|Assertion" "$work/tb_$bench.log"
    if [ "$status" -eq 0 ] && grep -q "^tb_$bench: 1 passed, 0 failed" "$work/tb_$bench.log"; then
      passed=$((passed + 1))
    else
      echo "FAIL tb_$bench four-state, see $work/tb_$bench.log"
      failed=$((failed + 1))
    fi
  done
fi

# Run the whole partition against the model. The package copies keep the
# schedule constants of the package's own BFLY_UNITS, so this runs only
# without arguments.
if [ $# -eq 0 ]; then
  work="$out/partition"
  mkdir -p "$work"
  echo "== tb_part"
  units=$(sed -n 's/.*parameter int BFLY_UNITS = \([0-9]*\);.*/\1/p' rtl/srs_pkg.sv)
  if [ ! -f rtl/srs_fft.sv ]; then
    echo "FAIL tb_part: rtl/srs_fft.sv is missing"
    failed=$((failed + 1))
  elif ! python3 tests/unit/part/part_vectors.py "$work/vectors" "$units"; then
    echo "FAIL tb_part: vectors"
    failed=$((failed + 1))
  elif ! verilator --binary --timing -j 4 -Wno-fatal --top-module tb_part \
       -f tests/unit/part/part.f -Mdir "$work/tb_part" > "$work/tb_part.build.log" 2>&1; then
    echo "FAIL tb_part: build, see $work/tb_part.build.log"
    failed=$((failed + 1))
  else
    "$work/tb_part/Vtb_part" "+vectors=$work/vectors" 2>&1 | tee "$work/tb_part.log" | grep -E "^tb_|Error|error|Assertion"
    if [ "${PIPESTATUS[0]}" -eq 0 ] && grep -q "^tb_part: 1 passed, 0 failed" "$work/tb_part.log"; then
      passed=$((passed + 1))
    else
      echo "FAIL tb_part, see $work/tb_part.log"
      failed=$((failed + 1))
    fi
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
