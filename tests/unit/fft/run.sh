#!/usr/bin/env bash
# FFT engine unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${FFT_BUILD:-$root/build/fft}
random_cases=${FFT_RANDOM_CASES:-8}
threads=${FFT_THREADS:-4}
cpus=${FFT_CPUS:-8-11}
seed=${FFT_SEED:-1}
failed=()

cd "$root"
mkdir -p "$build"

step() {
  echo
  echo "== $*"
}

# Run the bench in the four-state simulator of tools/tools.mk, on at most four CPUs
four_state() {
  local list=$1 log=$2
  shift 2
  taskset -c "$cpus" make -s --no-print-directory -f tools/tools.mk -f tests/unit/fft/four_state.mk four-state \
    LIST="$list" TOP=tb_fft SEED="$seed" ARGS="$*" > "$log" 2>&1
}

# Build a file list in build/NAME with the given unit count, and optionally
# one edit of one RTL file, which is copied there
package_for() {
  local name=$1 units=$2 file=${3:-} edit=${4:-}
  local dir=$build/$name
  mkdir -p "$dir"
  sed "s/parameter int BFLY_UNITS = [0-9]*;/parameter int BFLY_UNITS = $units;/" rtl/srs_pkg.sv > "$dir/srs_pkg.sv"
  grep -q "BFLY_UNITS = $units;" "$dir/srs_pkg.sv" || { echo "could not set BFLY_UNITS"; return 1; }
  sed "s#^rtl/srs_pkg.sv#$dir/srs_pkg.sv#" tests/unit/fft/fft.f > "$dir/files.f"
  if [ -n "$file" ]; then
    sed "$edit" "rtl/$file" > "$dir/$file"
    cmp -s "rtl/$file" "$dir/$file" && { echo "edit changed nothing: $edit"; return 1; }
    sed -i "s#^rtl/$file#$dir/$file#" "$dir/files.f"
  fi
}

build_sim() {
  local dir=$build/$1
  package_for "$@" || return 1
  verilator --binary --timing -j "$threads" --top-module tb_fft -Wno-fatal \
    -f "$dir/files.f" --Mdir "$dir/obj" -o sim > "$dir/build.log" 2>&1
}

step "twiddle table"
python3 scripts/gen_twiddle_rom.py --check rtl/srs_twiddle_rom.sv || failed+=("twiddle table")

step "vectors from the reference model"
python3 tests/unit/fft/gen_vectors.py --out "$build/vectors" --random "$random_cases" --seed "$seed" \
  || { echo "FAIL: no vectors"; exit 1; }
cases=$(wc -l < "$build/vectors/cases.txt")

for units in 1 2 4; do
  step "BFLY_UNITS = $units: build"
  if ! build_sim "b$units" "$units"; then
    tail -20 "$build/b$units/build.log"
    failed+=("build $units")
    continue
  fi
  step "BFLY_UNITS = $units: $cases cases"
  "$build/b$units/obj/sim" +vectors="$build/vectors" +cases="$cases" +seed="$seed" \
    | tee "$build/b$units/sim.log" | grep -v "^- "
  grep -q "^PASS" "$build/b$units/sim.log" || failed+=("simulation $units")
done

step "negative control: stuck-at-1 bit in bank 3 must fail"
"$build/b2/obj/sim" +vectors="$build/vectors" +cases=1 +seed="$seed" +fault=gen_bank[3].u_rf.u_macro \
  > "$build/b2/fault.log" 2>&1
if grep -q "FAIL" "$build/b2/fault.log"; then
  echo "failed as it must: $(grep -c '^ERROR' "$build/b2/fault.log") errors shown"
else
  failed+=("negative control")
fi

step "negative control: writes that skip slot 1 must leave pending writes to be met"
if build_sim misplaced 2 srs_fft.sv "s/slot_word(pipe\[5\].step, pipe\[5\].group, s)/slot_word(pipe[5].step, pipe[5].group, 0)/"; then
  "$build/misplaced/obj/sim" +vectors="$build/vectors" +cases=1 +seed="$seed" +verilator+error+limit+1000000 \
    > "$build/misplaced/sim.log" 2>&1
  if grep -q "meets a pending write" "$build/misplaced/sim.log"; then
    echo "failed as it must: $(grep -m1 "meets a pending write" "$build/misplaced/sim.log")"
  else
    failed+=("pending-write control")
  fi
else
  failed+=("pending-write control build")
fi

step "negative control: a bank function blind to bit 0 must trip the bank assertion"
if build_sim conflict 2 srs_fft_pkg.sv "s/bank\[0\] = word\[0\] ^ /bank[0] = /"; then
  if "$build/conflict/obj/sim" +vectors="$build/vectors" +cases=1 +seed="$seed" > "$build/conflict/sim.log" 2>&1; then
    failed+=("bank control")
  else
    echo "failed as it must: $(grep -m1 "Assertion failed" "$build/conflict/sim.log")"
  fi
else
  failed+=("bank control build")
fi

step "negative control: three units must be refused by the engine's assertion"
if build_sim b3 3; then
  "$build/b3/obj/sim" +vectors="$build/vectors" +cases=1 > "$build/b3/sim.log" 2>&1
  if grep -q "srs_fft.sv.*Assertion failed" "$build/b3/sim.log"; then
    echo "refused: $(grep -m1 "Assertion failed" "$build/b3/sim.log")"
  else
    failed+=("three-unit control")
  fi
else
  failed+=("three-unit control build")
fi

for units in 1 2 4; do
  step "four-state simulator, BFLY_UNITS = $units"
  if four_state "$build/b$units/files.f" "$build/b$units/four_state.log" \
      +vectors="$build/vectors" +cases="$cases" +seed="$seed" \
      && grep -q "^PASS" "$build/b$units/four_state.log"; then
    grep -E "^PASS" "$build/b$units/four_state.log"
  else
    tail -20 "$build/b$units/four_state.log"
    failed+=("four-state simulation $units")
  fi
done

step "negative control: busy without reset must be seen unknown in four states"
if package_for noreset 2 srs_fft.sv "0,/busy <= 1'b0;/s//busy <= busy;/"; then
  four_state "$build/noreset/files.f" "$build/noreset/four_state.log" +vectors="$build/vectors" +cases=1 +seed="$seed"
  if grep -q "control output unknown" "$build/noreset/four_state.log"; then
    echo "failed as it must: $(grep -m1 "control output unknown" "$build/noreset/four_state.log")"
  else
    failed+=("reset control")
  fi
else
  failed+=("reset control edit")
fi

echo
if [ ${#failed[@]} -ne 0 ]; then
  echo "FAIL: ${failed[*]}"
  exit 1
fi
echo "PASS: FFT engine unit tests"
