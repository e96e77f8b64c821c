#!/usr/bin/env bash
# Partition mutants against their tests

set -u
cd "$(dirname "$0")/../../.."
root=$PWD
here=tests/mutants/part
out=${MUTANT_BUILD:-build/mutants/part}
mkdir -p "$out" && out=$(cd "$out" && pwd -P)

# Number, patch, then either "test BENCH CHECK" or "proof UNIT PARAMETER"
mutants=(
  "016|016_accum_reset_held.patch|test|tb_readout_reset|profile words after the reset without OP_READ"
  "017|017_bank6_read_gate_open.patch|proof|srs_rf_128x64|READ_GATE_STUCK=1"
  "029|029_shift_load_inverted.patch|test|tb_block_fields|profile differs from the model"
  "101|101_seg1_load_inverted.patch|test|tb_block_fields|profile differs from the model"
  "110|110_bank0_bist_write_stuck.patch|test|tb_bist_ops|FFT bank accesses differ from March C-"
)

# Bench file lists
declare -A lists=(
  [tb_readout_reset]=readout_reset.f
  [tb_block_fields]=block_fields.f
  [tb_bist_ops]=bist_ops.f
)

# Make the model's vectors for the block bench once
units=$(sed -n 's/.*parameter int BFLY_UNITS = \([0-9]*\);.*/\1/p' rtl/srs_pkg.sv)
echo "== model vectors, BFLY_UNITS $units"
if ! python3 tests/unit/part/part_vectors.py "$out/vectors" "$units" > "$out/vectors.log" 2>&1; then
  echo "vectors failed, see $out/vectors.log"
  exit 1
fi

# Copy the sources into a side folder, patched for the mutant side
prepare() {
  local side=$1 patch=$2
  rm -rf "$side"
  mkdir -p "$side/$here"
  cp -r rtl tb "$side/"
  cp $here/*.sv $here/*.f "$side/$here/"
  if [ -n "$patch" ]; then
    (cd "$side" && patch -p1 -s < "$root/$here/$patch") > "$side/patch.log" 2>&1
  fi
}

# Build a bench in a side folder and run it; the log keeps both
run_bench() {
  local side=$1 bench=$2
  (cd "$side" && verilator --binary --timing -j 4 -Wno-fatal --top-module "$bench" \
     -f "$here/${lists[$bench]}" -Mdir obj) > "$side/build.log" 2>&1 || return 2
  "$side/obj/V$bench" "+vectors=$out/vectors" > "$side/run.log" 2>&1
}

failed=0
results=()
for entry in "${mutants[@]}"; do
  IFS='|' read -r number patch kind target detail <<< "$entry"
  work="$out/$number"
  echo "== mutant $number: $patch"
  rm -rf "$work"
  mkdir -p "$work"

  if ! prepare "$work/original" "" || ! prepare "$work/mutant" "$patch"; then
    results+=("mutant $number: error (patch does not apply, see $work/mutant/patch.log)")
    failed=$((failed + 1))
    continue
  fi

  # An equivalent mutant needs its proof
  if [ "$kind" = proof ]; then
    if tools/mutant_equiv.sh "$work/original" "$work/mutant" "$here/equiv_rf.f" "$target" "$work/proof" "$detail" \
         > "$work/proof.log" 2>&1; then
      results+=("mutant $number: equivalent (proof $target with $detail, $work/proof/out/verdict.log)")
    else
      results+=("mutant $number: SURVIVED (no proof, see $work/proof.log)")
      failed=$((failed + 1))
    fi
    grep -E '^(==|mutant_equiv:)' "$work/proof.log"
    continue
  fi

  # The test must pass on the original
  run_bench "$work/original" "$target"
  status=$?
  if [ $status -ne 0 ] || ! grep -q "^$target: 1 passed, 0 failed" "$work/original/run.log"; then
    results+=("mutant $number: error ($target fails on the original, see $work/original)")
    failed=$((failed + 1))
    continue
  fi
  echo "$target passes on the original"

  # and fail on the mutant at the named check
  run_bench "$work/mutant" "$target"
  status=$?
  if [ $status -eq 2 ]; then
    results+=("mutant $number: error (mutant does not build, see $work/mutant/build.log)")
    failed=$((failed + 1))
  elif [ $status -ne 0 ] && grep -qF "$target: check failed: $detail" "$work/mutant/run.log"; then
    grep -F "$target: check failed:" "$work/mutant/run.log"
    results+=("mutant $number: killed by $target (check '$detail')")
  elif [ $status -ne 0 ]; then
    results+=("mutant $number: error ($target stopped without the named check, see $work/mutant/run.log)")
    failed=$((failed + 1))
  else
    results+=("mutant $number: SURVIVED")
    failed=$((failed + 1))
  fi
done

printf '%s\n' "${results[@]}"
echo "$(( ${#mutants[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
