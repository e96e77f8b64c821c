#!/usr/bin/env bash
# Spine unit benches: Verilator, the four-state simulator and error injection

set -u
cd "$(dirname "$0")/../../.."

out=build/spine/unit
seed=${SPINE_SEED:-1}
cpus=${SPINE_CPUS:-0-3}
passed=0
failed=0
mkdir -p "$out"

pass() {
  echo "PASS $1"
  passed=$((passed + 1))
}

fail() {
  echo "FAIL $1"
  failed=$((failed + 1))
}

# Copy the package with another BFLY_UNITS and point a file list at it
variant_list() {
  local bench=$1 units=$2 dir=$3
  mkdir -p "$dir"
  sed "s/parameter int BFLY_UNITS = [0-9]*;/parameter int BFLY_UNITS = $units;/" rtl/srs_pkg.sv > "$dir/srs_pkg.sv"
  sed "s#^rtl/srs_pkg.sv\$#$dir/srs_pkg.sv#" "tests/unit/spine/$bench.f" > "$dir/$bench.f"
}

# Build a bench in Verilator; extra options follow the list
build() {
  local name=$1 list=$2 top=$3
  shift 3
  echo "== build $name"
  if ! verilator --binary --timing -j 4 -Wno-fatal --top-module "$top" "$@" \
       -f "$list" --Mdir "$out/$name" -o sim > "$out/$name.build.log" 2>&1; then
    fail "$name: build, see $out/$name.build.log"
    return 1
  fi
}

# Run a built bench; the last line must report the pass
run() {
  local name=$1 label=$2
  shift 2
  echo "== $label"
  "$out/$name/sim" "$@" > "$out/$label.log" 2>&1
  local status=$?
  grep -E "^tb_|Error" "$out/$label.log" | head -40
  if [ "$status" -eq 0 ] && grep -q "^1 passed, 0 failed" "$out/$label.log"; then
    pass "$label"
  else
    fail "$label, see $out/$label.log"
  fi
}

# Run a built bench with a corrupted value; it must fail
run_broken() {
  local name=$1 label=$2
  shift 2
  echo "== $label, expected to fail"
  "$out/$name/sim" "$@" > "$out/$label.log" 2>&1
  local status=$?
  grep -E "Error" "$out/$label.log" | head -2
  if [ "$status" -ne 0 ] && ! grep -q "^1 passed, 0 failed" "$out/$label.log"; then
    pass "$label caught the error"
  else
    fail "$label passed with a corrupted value"
  fi
}

# Run a built bench on a broken design; it must fail in the check named
run_caught() {
  local name=$1 label=$2 pattern=$3
  shift 3
  echo "== $label, expected to fail in $pattern"
  "$out/$name/sim" "$@" > "$out/$label.log" 2>&1
  local status=$?
  grep -E "Error" "$out/$label.log" | head -2
  if [ "$status" -ne 0 ] && ! grep -q "^1 passed, 0 failed" "$out/$label.log" \
     && grep -E "Error" "$out/$label.log" | head -1 | grep -q "$pattern"; then
    pass "$label caught by $pattern"
  else
    fail "$label not caught by $pattern, see $out/$label.log"
  fi
}

# Build the report bench on a copy of the report block edited by sed, and
# run it; the edit must change the copy
broken_stage() {
  local name=$1 pattern=$2 args=$3
  shift 3
  local dir=$out/broken/$name
  mkdir -p "$dir"
  sed "$@" rtl/srs_report.sv > "$dir/srs_report.sv"
  if cmp -s rtl/srs_report.sv "$dir/srs_report.sv"; then
    fail "$name: the edit left the report block unchanged"
    return
  fi
  sed "s#^rtl/srs_report.sv\$#$dir/srs_report.sv#" tests/unit/spine/report.f > "$dir/report.f"
  # shellcheck disable=SC2086
  if build "$name" "$dir/report.f" tb_report; then
    run_caught "$name" "$name" "$pattern" "+seed=$seed" $args
  fi
}

# Run a bench in the four-state simulator, on at most four CPUs
run_four_state() {
  local bench=$1 top=$2
  shift 2
  echo "== $bench, four-state"
  taskset -c "$cpus" make -s --no-print-directory -f tools/tools.mk -f tests/unit/spine/four_state.mk four-state \
    LIST="tests/unit/spine/$bench.f" TOP="$top" SEED="$seed" ARGS="$*" > "$out/$bench.four_state.log" 2>&1
  local status=$?
  grep -E "^tb_|Error" "$out/$bench.four_state.log" | head -20
  if [ "$status" -eq 0 ] && grep -q "^1 passed, 0 failed" "$out/$bench.four_state.log"; then
    pass "$bench four-state"
  else
    fail "$bench four-state, see $out/$bench.four_state.log"
  fi
}

# Ring node and core registers
if build ring tests/unit/spine/ring.f tb_ring; then
  run ring ring "+seed=$seed"
  run_broken ring ring_broken "+seed=$seed" +corrupt=1
fi
if build ring_random tests/unit/spine/ring.f tb_ring --x-assign unique --x-initial unique; then
  run ring_random ring_random_start "+seed=$seed" +verilator+rand+reset+2 "+verilator+seed+$((seed + 7))"
fi
run_four_state ring tb_ring "+seed=$seed"

# Report queue
if build report tests/unit/spine/report.f tb_report; then
  run report report "+seed=$seed"
  run_broken report report_broken "+seed=$seed" +corrupt=1
  run_broken report report_stream_broken "+seed=$seed" +corrupt=2
fi
run_four_state report tb_report "+seed=$seed"

# Broken output stages of the report block
broken_stage report_data_stalled data_held "" -z \
  's/\(rpt_tlast <= skid_valid ? skid_last : beat_last;\n    end\)/\1\n    if (!out_free) rpt_tdata <= beat_data;/'
broken_stage report_last_stalled last_held "" -z \
  's/\(rpt_tlast <= skid_valid ? skid_last : beat_last;\n    end\)/\1\n    if (!out_free) rpt_tlast <= beat_last;/'
broken_stage report_valid_gap valid_held "" \
  's/assign rpt_tvalid = out_valid & port_rst_n;/assign rpt_tvalid = out_valid \& port_rst_n \& ~skid_valid;/'
broken_stage report_skid_unused scoreboard "" \
  "s/skid_valid <= 1'b1;/skid_valid <= 1'b0;/"
broken_stage report_skid_twice scoreboard "" -z \
  's/end else if (beat_take) begin\n      next_beat/end else if (beat_take \&\& out_free) begin\n      next_beat/'
broken_stage report_bubble beat_rate "" \
  's/assign beat_take = beat_valid & ~skid_valid;/assign beat_take = beat_valid \& ~skid_valid \& ~(out_valid \& rpt_tlast);/'
broken_stage report_ready_to_queue ready_paths "" \
  's/assign beat_take = beat_valid & ~skid_valid;/assign beat_take = beat_valid \& (~out_valid | rpt_tready);/'
broken_stage report_ready_to_output ready_paths "" \
  's/assign rpt_tvalid = out_valid & port_rst_n;/assign rpt_tvalid = (out_valid | beat_valid \& rpt_tready) \& port_rst_n;/'
broken_stage report_reset_keeps_skid reset: "" -z \
  "s/      out_valid <= 1'b0;\n      skid_valid <= 1'b0;/      out_valid <= 1'b0;/"
broken_stage report_reset_valid_late reset: "" \
  's/assign rpt_tvalid = out_valid & port_rst_n;/assign rpt_tvalid = out_valid;/'
broken_stage report_stage_not_held drops: "" \
  "s/ | ((count == 2'd1) \& tail_held)//"
# The previous freeing rule reads rpt_tready, so the ready-path check is off
# here to show that the drop model catches it by itself
broken_stage report_old_free_rule drops: +ready_paths=0 \
  "s/((count == 2'd1) & tail_held)/((count == 2'd1) \& tail_held \& ~(out_valid \& rpt_tready \& rpt_tlast))/"

# Clock-gate enables
if build gate_enable tests/unit/spine/gate_enable.f tb_gate_enable; then
  run gate_enable gate_enable "+seed=$seed"
  run_broken gate_enable gate_enable_broken "+seed=$seed" +corrupt=1
fi
run_four_state gate_enable tb_gate_enable "+seed=$seed"

# CFAR against the golden search, every window and guard
if build cfar tests/unit/spine/cfar.f tb_cfar; then
  run cfar cfar "+seed=$seed" +rounds=4
  run_broken cfar cfar_broken "+seed=$seed" +corrupt=1 +rounds=1
fi
run_four_state cfar tb_cfar "+seed=$seed" +rounds=1

# Leading-edge resolver against the model, with two blocks and with one
echo "== resolve vectors"
rm -rf "$out/rules_cases"
if python3 tests/unit/spine/resolve_vectors.py --seed "$seed" --out "$out/resolve_vectors.hex" \
        --cases "$out/rules_cases" > "$out/resolve_vectors.log" 2>&1 \
   && python3 tests/unit/spine/resolve_vectors.py --seed "$seed" --blocks 1 \
        --out "$out/resolve_vectors_blocks1.hex" >> "$out/resolve_vectors.log" 2>&1; then
  grep -E " cases to | reads after | case folders " "$out/resolve_vectors.log"

  # The testbench package's copy of the rules on the model's profiles
  if build rules tests/unit/spine/rules.f tb_rules; then
    run rules rules "+list=$out/rules_cases/list.txt"
    run_broken rules rules_broken "+list=$out/rules_cases/list.txt" +corrupt=1
  fi
  run_four_state rules tb_rules "+list=$out/rules_cases/list.txt"

  if build resolve tests/unit/spine/resolve.f tb_resolve; then
    run resolve resolve "+seed=$seed"
    run_broken resolve resolve_broken "+seed=$seed" +corrupt=1 +cases=4
  fi
  run_four_state resolve tb_resolve "+seed=$seed"
  variant_list resolve 1 "$out/units1"
  if build resolve_units1 "$out/units1/resolve.f" tb_resolve; then
    run resolve_units1 resolve_units1 "+seed=$seed" "+vectors=$out/resolve_vectors_blocks1.hex"
  fi
else
  fail "resolve vectors, see $out/resolve_vectors.log"
fi

# Whole spine with partition stand-ins
if build spine tests/unit/spine/spine.f tb_spine; then
  run spine spine "+seed=$seed"
  run_broken spine spine_broken "+seed=$seed" +backdoor +corrupt=1
fi
if build spine_random tests/unit/spine/spine.f tb_spine --x-assign unique --x-initial unique; then
  run spine_random spine_random_start "+seed=$seed" +backdoor +verilator+rand+reset+2 "+verilator+seed+$((seed + 3))"
fi
run_four_state spine tb_spine "+seed=$seed" +backdoor

# Other butterfly counts change the beat width and the lag count
for units in ${SPINE_UNITS:-1 4}; do
  variant_list spine "$units" "$out/units$units"
  if build "spine_units$units" "$out/units$units/spine.f" tb_spine; then
    run "spine_units$units" "spine_units$units" "+seed=$seed" +backdoor
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
