#!/usr/bin/env bash
# Sequential proof for the REVISION case ahead of pending, by Yosys and ABC's PDR

# Usage: tests/mutants/fold/prove_revision_order.sh ORIGINAL_RTL MUTANT_RTL OUT
# The two ring nodes differ only when pending is high and the beat's index
# is 0x002, and such a read leaves with its value only on a repeat of the
# open transfer, whose index is a core register. The script proves that the
# original and the mutant give the same outputs in every cycle, both
# starting with every register at zero. A control run compares the original
# with a copy that reads REVISION as 2, and it must fail.

set -u

original=$(cd "$1" && pwd)
mutant=$(cd "$2" && pwd)
out=$3
mkdir -p "$out"
out=$(cd "$out" && pwd)
export TMPDIR=/tmp

# Rename a copy of the ring node
# $1 source file, $2 module name, $3 copy, then sed edits
rename_node() {
  local source=$1 name=$2 copy=$3
  shift 3
  sed -e "s/^module srs_ring_node\$/module $name/" "$@" "$source" > "$copy"
}

# Prove that two ring nodes agree at every output, from all registers at
# zero; returns 0 when proved, 1 when a difference is found, 2 undecided
# $1 gold copy, $2 gate copy, $3 name
prove() {
  local gold=$1 gate=$2 name=$3
  cat > "$out/$name.ys" <<EOF
read_slang $original/srs_pkg.sv $original/srs_sync2.sv $gold $gate
proc
miter -equiv -flatten -make_assert node_gold node_gate miter
hierarchy -top miter
flatten
delete -port w:trigger
opt_clean
setundef -undriven -zero
setundef -zero
setundef -init -zero
opt -fast
techmap
opt -fast
dffunmap
opt_clean
setundef -zero
aigmap
write_aiger -zinit $out/$name.aig
EOF
  if ! yosys -q -l "$out/$name.yosys.log" "$out/$name.ys" > /dev/null 2>&1; then
    echo "$name: the model was not written, see $out/$name.yosys.log"
    return 3
  fi
  timeout 300 yosys-abc -c "read_aiger $out/$name.aig; strash; print_stats; pdr -T 240" > "$out/$name.abc.log" 2>&1
  if grep -q '^Property proved' "$out/$name.abc.log"; then
    echo "$name: proved ($(grep -m1 '^Property proved' "$out/$name.abc.log"))"
    return 0
  elif grep -q 'was asserted in frame' "$out/$name.abc.log"; then
    echo "$name: differs ($(grep -m1 'was asserted' "$out/$name.abc.log"))"
    return 1
  fi
  echo "$name: undecided, see $out/$name.abc.log"
  return 2
}

rename_node "$original/srs_ring_node.sv" node_gold "$out/gold.sv"
rename_node "$mutant/srs_ring_node.sv" node_gate "$out/gate.sv"
rename_node "$original/srs_ring_node.sv" node_gate "$out/control.sv" -e "s/METAL_REVISION = 4'd1;/METAL_REVISION = 4'd2;/"
if cmp -s "$original/srs_ring_node.sv" "$mutant/srs_ring_node.sv" || ! grep -q "METAL_REVISION = 4'd2;" "$out/control.sv"; then
  echo "the mutant or the control is the same as the original"
  exit 1
fi

echo "== original against the mutant"
prove "$out/gold.sv" "$out/gate.sv" mutant
mutant_status=$?
echo "== control: original against REVISION 2, which must differ"
prove "$out/gold.sv" "$out/control.sv" control
control_status=$?

if [ "$mutant_status" -eq 0 ] && [ "$control_status" -eq 1 ]; then
  echo "proof: Yosys and ABC PDR, the ring node's outputs equal in every cycle from all registers at zero"
  exit 0
fi
exit 1
