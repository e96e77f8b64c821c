#!/usr/bin/env bash
# Sequential proof for mutant 104

set -u

original=$(cd "$1" && pwd)
mutant=$(cd "$2" && pwd)
out=$3
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cell=$root/tb/cells/ICGx2_ASAP7_75t_R.sv
mkdir -p "$out"
out=$(cd "$out" && pwd)
export TMPDIR=/tmp

# Write an AIGER model of a checker module with Yosys
# $1 name, $2 top, $3 clock pass, $4 extra commands, $5 read_slang options, rest: sources
model() {
  local name=$1 top=$2 clocks=$3 extra=$4 options=$5
  shift 5
  cat > "$out/$name.ys" <<EOF
read_slang -I $out $options --top $top $*
hierarchy -top $top
proc
memory
flatten
chformal -lower
opt_clean
check -assert
$clocks
setundef -undriven -zero
setundef -zero
$extra
opt -fast
async2sync
dffunmap
techmap
opt -fast
aigmap
write_aiger -zinit $out/$name.aig
EOF
  if ! yosys -q -l "$out/$name.yosys.log" "$out/$name.ys" > /dev/null 2>&1; then
    echo "$name: the model was not written, see $out/$name.yosys.log"
    return 1
  fi
}

# Run ABC on a model and report the line that settles it
# $1 name, $2 commands, $3 answer that proves, $4 answer that fails;
# returns 0 when proved, 1 when it fails, 2 otherwise
limit=${PROOF_SECONDS:-900}
settle() {
  local name=$1 commands=$2 proved=$3 fails=$4
  timeout "$limit" yosys-abc -c "read_aiger $out/$name.aig; $commands" > "$out/$name.abc.log" 2>&1
  local status=$?
  if [ "$status" -eq 124 ] || grep -qi 'timeout\|time out' "$out/$name.abc.log"; then
    echo "$name: undecided, out of time, see $out/$name.abc.log"
    return 2
  elif grep -q "$proved" "$out/$name.abc.log"; then
    echo "$name: proved ($(grep -m1 "$proved" "$out/$name.abc.log"))"
    return 0
  elif grep -q "$fails" "$out/$name.abc.log"; then
    echo "$name: fails ($(grep -m1 "$fails" "$out/$name.abc.log"))"
    return 1
  fi
  echo "$name: undecided, see $out/$name.abc.log"
  return 2
}

status=0

# Count a wrong answer; $1 the answer wanted, $2 the answer given
require() {
  if [ "$1" -ne "$2" ]; then
    status=1
  fi
}

start_time=$(date +%s)
python3 "$here/image_select_model.py" "$original/srs_resolve.sv" "$mutant/srs_resolve.sv" "$out" || exit 1

# Check that the enable stands for the clock gate, in both copies
for copy in original mutant; do
  rtl=$original
  [ "$copy" = mutant ] && rtl=$mutant
  cat > "$out/gate_$copy.ys" <<EOF
read_slang --top srs_resolve --top srs_resolve_enabled $rtl/srs_pkg.sv $cell $rtl/srs_clock_gate.sv $rtl/srs_resolve.sv $out/${copy}_enabled.sv
proc
memory
miter -equiv -flatten -make_assert srs_resolve srs_resolve_enabled gate_$copy
hierarchy -top gate_$copy
check -assert
clk2fflogic
setundef -undriven -zero
setundef -zero
setundef -init -zero
opt -fast
async2sync
dffunmap
techmap
opt -fast
aigmap
write_aiger -zinit $out/gate_$copy.aig
EOF
  echo "== clock gate of the $copy as an enable"
  if yosys -q -l "$out/gate_$copy.yosys.log" "$out/gate_$copy.ys" > /dev/null 2>&1; then
    settle "gate_$copy" "orpos; strash; dprove" 'Networks are equivalent' 'NOT EQUIVALENT'
    require 0 $?
  else
    echo "gate_$copy: the model was not written, see $out/gate_$copy.yosys.log"
    status=1
  fi
done

# Prove that the profile sum is zero without sum_valid from the first reset on
sum_files="$original/srs_pkg.sv $cell $original/srs_clock_gate.sv $original/srs_prof_sum.sv $here/profile_zero.sv"
echo "== profile sum zero between profiles, from the reset"
if model profile_zero profile_zero clk2fflogic "" "" $sum_files; then
  settle profile_zero "strash; pdr -T 300" '^Property proved' 'was asserted in frame'
  require 0 $?
else
  status=1
fi

# Check the flow on a start without the reset, where the sum is free
echo "== control: the same without the reset, which must fail"
if model profile_control profile_zero clk2fflogic "" "-G FROM_RESET=0" $sum_files; then
  settle profile_control "strash; pdr -T 300" '^Property proved' 'was asserted in frame'
  require 1 $?
else
  status=1
fi

# Prove the relation on the miter by induction: it holds from the reset,
# and every step keeps it
miter_files="$original/srs_pkg.sv $cell $original/srs_clock_gate.sv $out/original_enabled.sv $out/mutant_shared.sv $here/image_select_miter.sv"
zero_init="setundef -init -zero"
echo "== miter: outputs and relation from the reset"
if model miter image_select_miter "formalff -clk2ff" "$zero_init" "" $miter_files; then
  settle miter "orpos; strash; bmc3 -F 8" 'No output asserted in 8 frames' 'was asserted in frame'
  require 0 $?
  echo "== miter: every step keeps the relation"
  cp "$out/miter.aig" "$out/miter_step.aig"
  settle miter_step "orpos; strash; ind -v -F 2 -T 600" 'Networks are equivalent' 'Networks are UNDECIDED'
  require 0 $?
else
  status=1
fi

# Check the flow on a false relation: the mutant's image select taken as the
# original's
echo "== control: equal image selects, which must fail"
if model miter_control image_select_miter "formalff -clk2ff" "$zero_init" "-G CONTROL=1" $miter_files; then
  settle miter_control "orpos; strash; bmc3 -F 8" 'No output asserted in 8 frames' 'was asserted in frame'
  require 1 $?
else
  status=1
fi

# Drop each assumption in turn, after which a step must break the relation
for assumption in ZERO_WITHOUT_VALID QUIET_BETWEEN_PASSES; do
  name=miter_without_$(echo "$assumption" | tr '[:upper:]' '[:lower:]')
  echo "== control: the step without $assumption, which must fail"
  if model "$name" image_select_miter "formalff -clk2ff" "$zero_init" "-G $assumption=0" $miter_files; then
    settle "$name" "orpos; strash; ind -v -F 2 -T 600" 'Networks are equivalent' 'Networks are UNDECIDED'
    require 1 $?
  else
    status=1
  fi
done

echo "== $(( $(date +%s) - start_time )) s"
if [ "$status" -eq 0 ]; then
  echo "proof: Yosys and ABC, induction on the miter of both resolvers given no lag in PLACE_BLOCK, PLACE_CLASSES, MEMBER_REQUEST or COPY_REQUEST, and PDR on srs_prof_sum for the zero sum without sum_valid"
fi
exit "$status"
