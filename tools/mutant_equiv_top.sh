#!/usr/bin/env bash
# Equivalence of a top-level mutant with its unit

# Usage: tools/mutant_equiv_top.sh NUMBER ORIGINAL_RTL MUTANT_RTL
# The reference is written from the original unit and the netlist synthesized
# from the mutated one, so a pass says that the mutant's unit acts as the
# original's from every power-up that follows the reset. Only exit 0 with a
# verdict of equivalence passes.

set -u

number=$1
original=$(cd "$2" && pwd)
mutant=$(cd "$3" && pwd)
out=${EQUIV_OUT:-build/mutants/top/$number/proof}
wall=${EQUIV_WALL_S:-300}
threads=${EQUIV_THREADS:-4}

case "$number" in
  030) top=srs_bist_seq; files="srs_pkg.sv srs_clock_gate.sv srs_bist_seq.sv" ;;
  105) top=srs_resolve; files="srs_pkg.sv srs_clock_gate.sv srs_resolve.sv" ;;
  *) echo "no unit is named for mutant $number"; exit 2 ;;
esac

# The checker refuses links and inputs in its own folder: run in the real
# folder with the inputs one folder below
mkdir -p "$out/in"
out=$(cd -P "$out" && pwd)
rm -rf "$out/in"/* "$out"/report.json "$out"/eqcheck.log

# Slow corner as synthesis reads it
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    libs+=("$(ls "$lib_dir"/asap7sc7p5t_"${group}"_"${vt}"_SS_nldm_*.lib* | sort | head -1)")
  done
done
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done

# Write the reference of the original unit
echo "== reference of $top from $original"
# shellcheck disable=SC2086
if ! gatesyn ref --top "$top" "${lib_flags[@]}" --findings "$out/in/ref.findings" -o "$out/in/ref.v" \
     $(for f in $files; do echo "$original/$f"; done) > "$out/ref.log" 2>&1; then
  tail -n 5 "$out/ref.log"
  exit 3
fi

# Synthesize the mutated unit, registers kept as written, with the stages for the checker
echo "== synthesis of the mutated $top from $mutant"
# shellcheck disable=SC2086
if ! gatesyn --top "$top" "${lib_flags[@]}" --threads "$threads" --dont-use 'DFFHQx4_*' --dont-use 'ICG*' \
     --same-polarity --registers keep --stages "$out/in/stages" -o "$out/in/net.v" \
     $(for f in $files; do echo "$mutant/$f"; done) > "$out/synth.log" 2>&1; then
  tail -n 5 "$out/synth.log"
  exit 3
fi

# Compare from the reset: registers free, and those that no reset sets
# starting alike in both designs
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: reset
reset: {rst_n: 0}
reset_cycles: 2
unset_registers: coupled
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
budget_wall_s: $wall
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

echo "== equivalence of mutant $number ($top), at most $wall s"
start=$(date +%s)
(cd "$out" && eqcheck --config job.yaml) > "$out/eqcheck.out" 2>&1
status=$?
grep -E 'Verdict|diagnosis: (points|suspect)' "$out/eqcheck.out" | head -8
echo "== exit $status after $(( $(date +%s) - start )) s"
if [ "$status" -eq 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' "$out/eqcheck.out"; then
  echo "proof: equivalence checker, $top from reset, $out/eqcheck.out"
  exit 0
fi
exit 1
