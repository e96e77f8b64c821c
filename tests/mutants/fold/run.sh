#!/usr/bin/env bash
# Mutants of release 1.6's revision and held-report logic

set -u
cd "$(dirname "$0")/../../.."
root=$(pwd)

out=${MUTANT_BUILD:-build/mutants/fold}
cpus=${MUTANT_CPUS:-0-3}
period=0.9042
mkdir -p "$out"
out=$(cd "$out" && pwd)
started=$(date +%s)

# Name, the bench runs that should kill it (test:seed, as tb/run_bench.sh
# seeds them), and after the bar what answers a survivor: a unit bench and
# its check, or a proof
mutants=(
  "held_stuck_low report_held:9 report_held_resets:6"
  "held_stuck_high report_held:9 report_held_resets:6 resets:6"
  "held_no_reset report_held_resets:6 resets:6 report_held:9 | held reset_clear"
  "held_count_only report_held:9 report_held_resets:6 resets:6 | held held_follows"
  "status_bit7_low report_held:9 report_held_resets:6"
  "status_sync_six report_held:9 report_held_resets:6"
  "revision_zero revision:2 report_held_resets:6"
  "revision_two revision:2 report_held_resets:6"
  "revision_index_003 revision:2 report_held_resets:6"
  "revision_before_pending revision:2 report_held_resets:6 | proof"
)
original_runs="revision:2 report_held:9 report_held_resets:6 resets:6"

# Copy the sources into a folder of its own
stage() {
  local dir=$1
  rm -rf "$dir"
  mkdir -p "$dir/tests/mutants"
  cp -r "$root/rtl" "$root/tb" "$dir/"
  cp -r "$root/tests/mutants/fold" "$dir/tests/mutants/fold"
}

# Build the locked bench without optimization, as for runs made once
build_bench() {
  local dir=$1 name=$2
  local begin
  begin=$(date +%s)
  if (cd "$dir" &&
        taskset -c "$cpus" verilator --binary --timing -j 4 -Wno-fatal --top-module srs_tb -f tb/srs_tb.f \
          -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir verilator -o srs_tb > build.log 2>&1); then
    echo "built $name in $(( $(date +%s) - begin )) s"
    return 0
  fi
  echo "$name: bench build failed, see $dir/build.log"
  return 1
}

# Build and run a unit bench; the log is left beside it
# $1 folder, $2 bench; returns 90 when the build fails
run_unit() {
  local dir=$1 bench=$2
  (
    cd "$dir" &&
      taskset -c "$cpus" verilator --binary --timing -j 4 -Wno-fatal --top-module "tb_$bench" \
        -f "tests/mutants/fold/$bench.f" --Mdir "unit_$bench" -o sim > "unit_$bench.build.log" 2>&1 || exit 90
    taskset -c "$cpus" "./unit_$bench/sim" +seed=1 > "unit_$bench.log" 2>&1
  )
}

# Run one test of the locked bench from the project root, where the cases
# are, and say whether it passed (0), failed in a check (1) or neither (2)
run_test() {
  local dir=$1 spec=$2
  local test=${spec%%:*} seed=${spec##*:}
  local log=$dir/$test.log
  taskset -c "$cpus" "$dir/verilator/srs_tb" "+test=$test" "+seed=$seed" "+period_ns=$period" > "$log" 2>&1
  if grep -q 'BENCH FAIL' "$log" && grep -q ': ERROR ' "$log" && ! grep -q '^BENCH PASS' "$log"; then
    return 1
  fi
  if [ "$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)" = "BENCH PASS" ] &&
     ! grep -q -E 'BENCH FAIL|%Error|Assertion failed|ERROR' "$log"; then
    return 0
  fi
  return 2
}

# Run a mutant's tests in order until one fails in a check, and leave the
# outcome in the folder's result file
run_mutant() {
  local name=$1 dir=$2
  shift 2
  local spec status
  for spec in "$@"; do
    run_test "$dir" "$spec"
    status=$?
    case $status in
      0) echo "$name: ${spec%%:*} seed ${spec##*:} passes" ;;
      1)
        echo "killed by ${spec%%:*} seed ${spec##*:}: $(grep -m1 ': ERROR ' "$dir/${spec%%:*}.log" | sed 's/.*: ERROR //')" \
          > "$dir/result"
        echo "$name: ${spec%%:*} seed ${spec##*:} fails"
        return
        ;;
      *)
        echo "error: ${spec%%:*} seed ${spec##*:} ended without a verdict, see $dir/${spec%%:*}.log" > "$dir/result"
        echo "$name: ${spec%%:*} seed ${spec##*:} ended without a verdict"
        return
        ;;
    esac
  done
  echo "survived the bench" > "$dir/result"
}

# Run one of the original's tests and keep its outcome
run_original() {
  local spec=$1
  local status
  run_test "$out/original" "$spec"
  status=$?
  echo "$status" > "$out/original/${spec%%:*}.status"
  if [ "$status" -eq 0 ]; then
    echo "original: ${spec%%:*} seed ${spec##*:} passes"
  else
    echo "original: ${spec%%:*} seed ${spec##*:} does not pass"
  fi
}

# Keep at most four single-threaded runs going
lanes=0
launch() {
  "$@" &
  lanes=$((lanes + 1))
  if [ "$lanes" -ge 4 ]; then
    wait -n
    lanes=$((lanes - 1))
  fi
}

# Stage and build the original and every mutant
echo "== build"
stage "$out/original"
if ! build_bench "$out/original" original; then
  echo "0 killed, ${#mutants[@]} survived"
  exit 1
fi
declare -A state
for entry in "${mutants[@]}"; do
  name=${entry%% *}
  dir=$out/$name
  stage "$dir"
  if ! (cd "$dir" && patch -p1 -s --no-backup-if-mismatch < "$root/tests/mutants/fold/$name.patch"); then
    state[$name]="error: the patch does not apply"
  elif ! build_bench "$dir" "$name"; then
    state[$name]="error: bench build failed, see $dir/build.log"
  fi
done

# Run the original's tests, each in a lane, and the mutants' in a lane each
echo "== bench runs on $cpus"
for spec in $original_runs; do
  launch run_original "$spec"
done
for entry in "${mutants[@]}"; do
  name=${entry%% *}
  [ -n "${state[$name]:-}" ] && continue
  read -r -a runs <<< "${entry#* }"
  list=()
  for spec in "${runs[@]}"; do
    [ "$spec" = "|" ] && break
    list+=("$spec")
  done
  rm -f "$out/$name/result"
  launch run_mutant "$name" "$out/$name" "${list[@]}"
done
wait

# The original must pass every run
original_ok=1
for spec in $original_runs; do
  if [ "$(cat "$out/original/${spec%%:*}.status" 2>/dev/null)" != 0 ]; then
    echo "original: ${spec%%:*} seed ${spec##*:} does not pass, see $out/original/${spec%%:*}.log"
    original_ok=0
  fi
done
if [ "$original_ok" -eq 0 ]; then
  echo "no mutant judged, as the original fails"
  echo "0 killed, ${#mutants[@]} survived"
  exit 1
fi

# Answer each survivor with its unit bench or its proof
echo "== survivors of the bench"
killed=0
survived=0
equivalent=0
errors=0
unit_checked=""
verdicts=()
for entry in "${mutants[@]}"; do
  name=${entry%% *}
  dir=$out/$name
  result=${state[$name]:-$(cat "$dir/result" 2>/dev/null || echo "error: no result")}
  answer=""
  [[ "$entry" == *" | "* ]] && answer=${entry#* | }

  if [ "$result" = "survived the bench" ] && [ "${answer%% *}" = "proof" ]; then
    echo "$name: sequential proof"
    if taskset -c "$cpus" "$root/tests/mutants/fold/prove_revision_order.sh" "$out/original/rtl" "$dir/rtl" "$dir/proof" > "$dir/proof.log" 2>&1; then
      sed -n '/: \(proved\|differs\)/p' "$dir/proof.log"
      result="equivalent ($(grep -m1 '^proof:' "$dir/proof.log" | sed 's/^proof: //'))"
    else
      cat "$dir/proof.log"
      result="survived, no proof (see $dir/proof.log)"
    fi
  elif [ "$result" = "survived the bench" ] && [ -n "$answer" ]; then
    read -r bench check <<< "$answer"
    if [[ " $unit_checked " != *" $bench "* ]]; then
      run_unit "$out/original" "$bench"
      status=$?
      if [ "$status" -ne 0 ] || ! grep -q "^tb_$bench: 1 passed, 0 failed" "$out/original/unit_$bench.log"; then
        echo "original: tb_$bench does not pass (exit $status), see $out/original/unit_$bench.log"
        echo "0 killed, ${#mutants[@]} survived"
        exit 1
      fi
      echo "original passes tb_$bench"
      unit_checked="$unit_checked $bench"
    fi
    run_unit "$dir" "$bench"
    status=$?
    if [ "$status" -eq 90 ]; then
      result="error: tb_$bench build failed, see $dir/unit_$bench.build.log"
    elif [ "$status" -ne 0 ] && grep -q "$check: " "$dir/unit_$bench.log" &&
         ! grep -q "^tb_$bench: 1 passed" "$dir/unit_$bench.log"; then
      result="killed by tb_$bench: $(grep -m1 "$check: " "$dir/unit_$bench.log" | sed "s/.*\($check: \)/\1/")"
    else
      result="survived tb_$bench (exit $status, check $check not seen)"
    fi
    echo "$name: ${result%%:*}"
  fi

  case $result in
    killed*) killed=$((killed + 1)) ;;
    equivalent*) equivalent=$((equivalent + 1)) ;;
    error*) errors=$((errors + 1)); survived=$((survived + 1)) ;;
    *) survived=$((survived + 1)) ;;
  esac
  verdicts+=("$(printf '%-24s %s' "$name" "$result")")
done

echo "== verdicts"
printf '%s\n' "${verdicts[@]}"
echo "run time $(( $(date +%s) - started )) s"
if [ "$errors" -gt 0 ]; then
  echo "$errors mutants not judged"
fi
echo "$killed killed, $survived survived, $equivalent proved equivalent"
[ "$survived" -eq 0 ] && [ "$errors" -eq 0 ]
