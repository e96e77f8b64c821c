#!/usr/bin/env bash
# Sequential proof for mutant 105, by Yosys and ABC's PDR

# Usage: tests/mutants/top/prove_copy_delay.sh ORIGINAL_RTL MUTANT_RTL OUT
# The mutant differs from the original only in when copy_delay loads, and
# copy_delay is read only in KEEP. The script proves, in each design, that
# copy_delay equals target_lag + 1,096 in every state from SECOND_PASS to
# KEEP. Since target_lag and every other register follow the same logic in
# both, each design then reads the same value in KEEP, so the two agree at
# every output. The register-level checker cannot state this relation, which
# holds only in some states, and leaves the mutant undecided.

set -u

original=$(cd "$1" && pwd)
mutant=$(cd "$2" && pwd)
out=$3
root=$(cd "$(dirname "$0")/../../.." && pwd)
mkdir -p "$out"
out=$(cd "$out" && pwd)
export TMPDIR=/tmp

# Add the relation to a copy of srs_resolve, in the states named
# $1 source folder, $2 copy folder, $3 states, $4 offset added to the value
add_relation() {
  mkdir -p "$2"
  cp "$1/srs_pkg.sv" "$1/srs_clock_gate.sv" "$2/"
  python3 - "$1/srs_resolve.sv" "$2/srs_resolve.sv" "$3" "$4" <<'EOF'
import sys
source, target, states, offset = sys.argv[1:]
text = open(source).read()
condition = " || ".join(f"state == {s}" for s in states.split(","))
relation = f"""
  always_comb begin
    if ({condition}) begin
      copy_delay_held: assert (copy_delay == target_lag + BLOCK_LAGS + 12'(SHORT_PREFIX) + 12'd{offset});
    end
  end

"""
end = text.rindex("endmodule")
open(target, "w").write(text[:end] + relation + text[end:])
EOF
}

# Prove one copy: every clock, latch and gate as logic on one global step,
# all registers starting at zero (the state register at IDLE, as after the
# reset), the outputs dropped so that only the relation's cone is left
# $1 copy folder, $2 name; returns 0 when proved, 1 when it fails, 2 undecided
prove() {
  local dir=$1 name=$2
  cat > "$out/$name.ys" <<EOF
read_slang --top srs_resolve $dir/srs_pkg.sv $dir/srs_clock_gate.sv $root/tb/cells/ICGx2_ASAP7_75t_R.sv $dir/srs_resolve.sv
hierarchy -top srs_resolve
proc
flatten
delete -port o:*
opt_clean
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
write_aiger -zinit $out/$name.aig
EOF
  if ! yosys -q -l "$out/$name.yosys.log" "$out/$name.ys" > /dev/null 2>&1; then
    echo "$name: the model was not written, see $out/$name.yosys.log"
    return 3
  fi
  timeout 300 yosys-abc -c "read_aiger $out/$name.aig; strash; pdr -T 240" > "$out/$name.abc.log" 2>&1
  if grep -q '^Property proved' "$out/$name.abc.log"; then
    echo "$name: proved ($(grep -m1 '^Property proved' "$out/$name.abc.log"))"
    return 0
  elif grep -q 'was asserted in frame' "$out/$name.abc.log"; then
    echo "$name: fails ($(grep -m1 'was asserted' "$out/$name.abc.log"))"
    return 1
  fi
  echo "$name: undecided, see $out/$name.abc.log"
  return 2
}

proof_states=SECOND_PASS,DRAIN,DECIDE,KEEP
add_relation "$original" "$out/original" "$proof_states" 0
add_relation "$mutant" "$out/mutant" "$proof_states" 0

# Check the flow on a relation that cannot hold: in FIRST_REQUEST copy_delay
# has not been loaded yet, so the search must find the failing run
add_relation "$original" "$out/control" FIRST_REQUEST 0

echo "== relation in the original"
prove "$out/original" original
original_status=$?
echo "== relation in the mutant"
prove "$out/mutant" mutant
mutant_status=$?
echo "== control: the relation asked before copy_delay loads, which must fail"
prove "$out/control" control
control_status=$?

if [ "$original_status" -eq 0 ] && [ "$mutant_status" -eq 0 ] && [ "$control_status" -eq 1 ]; then
  echo "proof: Yosys and ABC PDR, copy_delay = target_lag + 1096 from SECOND_PASS to KEEP in both designs"
  exit 0
fi
exit 1
