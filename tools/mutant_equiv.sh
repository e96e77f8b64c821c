#!/usr/bin/env bash
# Equivalence of a mutated unit with the original

set -u

if [ $# -lt 5 ]; then
  echo "usage: tools/mutant_equiv.sh ORIGINAL_ROOT MUTANT_ROOT SOURCE_LIST TOP OUT_DIR [NAME=VALUE ...]" >&2
  exit 2
fi
original=$(cd "$1" && pwd -P) || exit 2
mutant=$(cd "$2" && pwd -P) || exit 2
list=$3
top=$4
mkdir -p "$5/in" || exit 2
out=$(cd "$5" && pwd -P)
shift 5

# Read the list against each root
sources() {
  grep -v -e '^\s*$' -e '^\s*#' "$1/$list" | sed "s#^#$1/#"
}
original_sources=$(sources "$original") || exit 2
mutant_sources=$(sources "$mutant") || exit 2

# Set the mutant's own parameters on its top
parameters=()
for assignment in "$@"; do
  parameters+=(-G "$assignment")
done

# Read the slow-corner RVT cells. The macro model is read as RTL, so it
# needs no Liberty.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for group in AO INVBUF OA SEQ SIMPLE; do
  libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib* | sort | head -n 1)")
done
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# Write the original unit as the reference
echo "== reference of $top from $original"
rm -rf "$out/in"/* "$out/out"
if ! gatesyn ref --top "$top" "${lib_args[@]}" --findings "$out/in/ref.findings" \
     -o "$out/in/ref.v" $original_sources > "$out/in/ref.log" 2>&1; then
  echo "mutant_equiv: reference failed, see $out/in/ref.log"
  exit 1
fi

# Synthesize the mutated unit. The macro model's 8,192 bits of memory must
# be built from registers, or the run stops at the memory limit.
echo "== netlist of $top from $mutant ${*:-}"
if ! gatesyn --top "$top" "${lib_args[@]}" "${parameters[@]}" --mem-max-bits 8192 --same-polarity \
     --threads 4 --stages "$out/in/stages" -o "$out/in/net.v" $mutant_sources > "$out/in/net.log" 2>&1; then
  echo "mutant_equiv: synthesis failed, see $out/in/net.log"
  exit 1
fi
grep -E '^Note: \[(OUT|FLOW)-' "$out/in/net.log"

# Write the job
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
budget_wall_s: 600
threads: 4
report_json: 'out/report.json'
log_file: 'out/eqcheck.log'
EOF

# Run in the real folder with the inputs one below. Only exit 0 with a
# verdict of equivalence passes, so no answer (exit 2) fails.
echo "== equivalence of $top"
mkdir -p "$out/out"
cd "$out" || exit 1
eqcheck --config job.yaml > out/verdict.log 2>&1
status=$?
grep -E 'Verdict|diagnosis' out/verdict.log
if [ $status -eq 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' out/verdict.log; then
  echo "mutant_equiv: $top equivalent, log $out/out/verdict.log"
  exit 0
fi
echo "mutant_equiv: $top not proved (exit $status), log $out/out/verdict.log"
exit 1
