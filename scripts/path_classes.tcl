# Worst setup paths of a placed or routed level, for grouping by class

# The level, its stage and the output come from the make include; the stage
# is read as the flow reads it, with every mode at both corners, and timed
# with wires estimated from the placement or the global routes, or with the
# stage's own extracted parasitics
source $::env(LAYOUT_CHECKS)
set level $::env(CLASSES_LEVEL)
set stage $::env(CLASSES_STAGE)
set out $::env(CLASSES_JSON)
set paths $::env(CLASSES_PATHS)
set wires $::env(CLASSES_WIRES)

source flow/$level/settings.tcl
source $flow_dir/common/platform.tcl
if {$level eq "top"} {
  source $flow_dir/top/partition_views.tcl
}
read_db $build_dir/$stage.odb
# From the clock tree on, the constraints take the clocks as propagated
set ::clock_tree_built [expr {[scan $stage %d] >= 8}]
source $flow_dir/common/modes.tcl
if {[llength [get_nets -quiet -hierarchical *]] == 0} {
  puts "path classes: FAIL, cannot run: $stage has no nets"
  exit 1
}
if {$wires eq "placement"} {
  estimate_parasitics -placement
} elseif {$wires eq "extracted"} {
  if {![file readable $build_dir/$stage.spef]} {
    puts "path classes: FAIL, cannot run: no parasitics $build_dir/$stage.spef"
    exit 1
  }
  read_spef $build_dir/$stage.spef
} elseif {$wires eq "global_routing"} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  puts "path classes: FAIL, cannot run: unknown wire model $wires"
  exit 1
}
foreach mode {func} {
  report_checks -path_delay max -scenes ${mode}_slow -group_path_count $paths -endpoint_path_count 1 \
    -sort_by_slack -fields {fanout capacitance slew} -format json > $out
}
puts "path classes: $paths worst setup endpoints of $level at $stage ($wires wires) written to $out"

# The run reports; it passes when every endpoint was timed, met or not
stage_checks {timed}
