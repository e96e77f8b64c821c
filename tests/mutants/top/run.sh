#!/usr/bin/env bash
# Top-level mutants of release 1.3: each against the test that kills it

set -u
cd "$(dirname "$0")/../../.."
root=$(pwd)

out=${MUTANT_BUILD:-build/mutants/top}
cpus=${MUTANT_CPUS:-0-3}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Number, bench (or a proof), the check whose message must end the mutant's run
# (for a proof, a bench that both copies must pass, or -), and the bench's
# plusargs, if any. The resolver's unit bench names no checks, so its check is
# the number of a vector case whose result must differ from the model's.
mutants=(
  "003 mbist_done done_after_reset"
  "010 edge report_sent +case=edge_1008,comb8_240,edge_1008_second"
  "018 store_clocks macro_read_clock"
  "026 gate_close gates_close"
  "030 bist_launch launch_cycle"
  "090 readout readout_length"
  "096 edge report_equal +case=copy_refused_308"
  "104 proof -"
  "110 resolve 2 +seed=1"
)

killed=0
open=0

# Write the resolver's unit vectors in the background, as the spine's unit
# run does at seed 1. They take over a minute, so they are written while the
# other mutants run.
vectors=$out/resolve_vectors.hex
echo "== resolver vectors from tests/unit/spine/resolve_vectors.py, seed 1"
taskset -c "$cpus" "${PYTHON:-python3}" tests/unit/spine/resolve_vectors.py --seed 1 --out "$vectors" \
  > "$out/resolve_vectors.log" 2>&1 &
vectors_job=$!

# Check the copy-rule cases against the model that writes them
echo "== copy-rule cases against tests/mutants/top/gen_copy_cases.py"
if "${PYTHON:-python3}" tests/mutants/top/gen_copy_cases.py --check > "$out/cases_check.log" 2>&1; then
  tail -1 "$out/cases_check.log"
else
  grep -E '^check|Error|: ' "$out/cases_check.log" | tail -5
  echo "cases: the copy-rule cases do not match their generator, see $out/cases_check.log"
  open=$((open + 1))
fi

# Copy the sources that a bench reads into a folder of its own
stage() {
  local dir=$1
  rm -rf "$dir"
  mkdir -p "$dir/tb" "$dir/tests/mutants"
  cp -r "$root/rtl" "$dir/rtl"
  cp -r "$root/tb/macros" "$root/tb/cells" "$dir/tb/"
  cp "$root"/tb/srs_tb_*.sv "$dir/tb/"
  cp -r "$root/tests/mutants/top" "$dir/tests/mutants/top"
  mkdir -p "$dir/tests/unit/spine"
  cp "$root/tests/unit/spine/resolve.f" "$root/tests/unit/spine/tb_resolve.sv" "$dir/tests/unit/spine/"
}

# Name a bench's file list and the line with which it passes
list_of() {
  case "$1" in
    resolve) echo tests/unit/spine/resolve.f ;;
    *) echo "tests/mutants/top/$1.f" ;;
  esac
}

pass_line() {
  case "$1" in
    resolve) echo "^1 passed, 0 failed" ;;
    *) echo "^tb_$1: 1 passed, 0 failed" ;;
  esac
}

# Wait for the resolver's vectors once; the answer is kept for later entries
vectors_ready() {
  if [ -n "$vectors_job" ]; then
    if wait "$vectors_job"; then
      vectors_status=0
      grep " cases to " "$out/resolve_vectors.log" | cut -d, -f1
    else
      vectors_status=1
      tail -3 "$out/resolve_vectors.log"
    fi
    vectors_job=""
  fi
  return "$vectors_status"
}
vectors_status=1

# Build and run one bench in a staged folder; the log is left beside it
run_bench() {
  local dir=$1 bench=$2
  shift 2
  (
    cd "$dir" &&
      verilator --binary --timing -j "${MUTANT_JOBS:-4}" -Wno-fatal --top-module "tb_$bench" \
        -f "$(list_of "$bench")" --Mdir obj -o sim > build.log 2>&1 || exit 90
    taskset -c "$cpus" ./obj/sim "$@" > run.log 2>&1
  )
}

# Play the copy-rule cases on the design as it is
echo "== copy-rule cases on the original"
stage "$out/cases"
if run_bench "$out/cases" edge +case=copy_refused_225,echo_kept_298,sidelobe_moved_1398 &&
   grep -q "^tb_edge: 1 passed, 0 failed" "$out/cases/run.log"; then
  grep "report_equal" "$out/cases/run.log" | sed 's/.*tb_edge: report_equal: //'
else
  grep -E 'report_equal|ERROR' "$out/cases/run.log" | tail -4
  echo "cases: the original fails the copy-rule cases, see $out/cases"
  open=$((open + 1))
fi

for entry in "${mutants[@]}"; do
  read -r number bench check args <<< "$entry"
  patch_file=$(ls "$root"/tests/mutants/top/"$number"_*.patch 2>/dev/null | head -1)
  dir=$out/$number
  echo "== mutant $number: ${patch_file#"$root"/}"
  if [ -z "$patch_file" ]; then
    echo "mutant $number: SURVIVED (no patch)"
    open=$((open + 1))
    continue
  fi

  # Stage the original and the patched copy
  stage "$dir/original"
  stage "$dir/mutant"
  if ! (cd "$dir/mutant" && patch -p1 -s < "$patch_file"); then
    echo "mutant $number: SURVIVED (the patch does not apply)"
    open=$((open + 1))
    continue
  fi

  # Prove an equivalent mutant with the equivalence checker, and where it
  # gives no answer, with the sequential proof written for that mutant
  if [ "$bench" = "proof" ]; then
    log=$dir/proof.log
    proof=""
    if EQUIV_OUT="$dir/proof" "$root/tools/mutant_equiv_top.sh" "$number" "$dir/original/rtl" "$dir/mutant/rtl" \
         > "$log" 2>&1; then
      proof=$(grep -m1 '^proof:' "$log" | sed 's/^proof: //')
    else
      grep -E 'Verdict|no unit' "$log" | sed 's/.*\] //' | cut -c1-160
      case "$number" in
        104) sequential=$root/tests/mutants/top/prove_image_select.sh ;;
        *) sequential="" ;;
      esac
      if [ -n "$sequential" ]; then
        if taskset -c "$cpus" "$sequential" "$dir/original/rtl" "$dir/mutant/rtl" "$dir/sequential" \
             > "$dir/sequential.log" 2>&1; then
          proof=$(grep -m1 '^proof:' "$dir/sequential.log" | sed 's/^proof: //')
        fi
        grep -E ': (proved|fails|undecided|the model)' "$dir/sequential.log"
      fi
    fi
    if [ -z "$proof" ]; then
      echo "mutant $number: SURVIVED (no proof, see $log)"
      open=$((open + 1))
      continue
    fi

    # Play the bench that the mutant survives, where one is named: the
    # original and the mutant must both pass it
    if [ "$check" != "-" ]; then
      verdict=""
      for copy in original mutant; do
        # shellcheck disable=SC2086
        run_bench "$dir/$copy" "$check" $args
        status=$?
        if [ "$status" -ne 0 ] || ! grep -q "^tb_$check: 1 passed, 0 failed" "$dir/$copy/run.log"; then
          verdict="tb_$check fails on the $copy, exit $status, see $dir/$copy"
          break
        fi
      done
      if [ -n "$verdict" ]; then
        echo "mutant $number: SURVIVED ($verdict)"
        open=$((open + 1))
        continue
      fi
      echo "tb_$check passes on the original and on the mutant"
    fi
    echo "mutant $number: equivalent (proof $proof)"
    killed=$((killed + 1))
    continue
  fi

  # Give the resolver's bench its vectors, and ask for a wrong result in
  # its case rather than any message of that case
  label="$check: "
  pattern=$label
  if [ "$bench" = resolve ]; then
    if ! vectors_ready; then
      echo "mutant $number: SURVIVED (no resolver vectors, see $out/resolve_vectors.log)"
      open=$((open + 1))
      continue
    fi
    args="$args +vectors=$vectors"
    label="case $check: "
    pattern="${label}[^:]*: got delay"
    echo "case $check is $(sed -n "s/^$check //p" "${vectors%.hex}.labels")"
  fi

  # The original must pass
  # shellcheck disable=SC2086
  run_bench "$dir/original" "$bench" $args
  status=$?
  if [ "$status" -ne 0 ] || ! grep -q "$(pass_line "$bench")" "$dir/original/run.log"; then
    echo "mutant $number: SURVIVED (tb_$bench fails on the original, exit $status, see $dir/original)"
    open=$((open + 1))
    continue
  fi
  echo "original passes tb_$bench"

  # The mutant must fail in the named check, after a clean build
  # shellcheck disable=SC2086
  run_bench "$dir/mutant" "$bench" $args
  status=$?
  if [ "$status" -eq 90 ]; then
    echo "mutant $number: SURVIVED (build failed, see $dir/mutant/build.log)"
    open=$((open + 1))
  elif [ "$status" -ne 0 ] && grep -q "$pattern" "$dir/mutant/run.log" &&
       ! grep -q "$(pass_line "$bench")" "$dir/mutant/run.log"; then
    message=$(grep -m1 "$pattern" "$dir/mutant/run.log" | sed "s/.*\($label\)/\1/")
    echo "mutant $number: killed by tb_$bench (check $message)"
    killed=$((killed + 1))
  else
    grep -E 'Error|passed' "$dir/mutant/run.log" | head -3
    echo "mutant $number: SURVIVED (tb_$bench exit $status, check ${label%: } not seen)"
    open=$((open + 1))
  fi
done

echo "$killed passed, $open failed"
[ "$open" -eq 0 ]
