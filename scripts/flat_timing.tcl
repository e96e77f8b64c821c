# Flat timing of the top with the partitions' own netlists

# The make include names the inputs; a missing one fails the check
source $::env(LAYOUT_CHECKS)
set build_dir $::env(BUILD_DIR)
set wires $::env(FLAT_WIRES)
set tree_built $::env(FLAT_TREE)
set top_netlist $::env(FLAT_TOP_NETLIST)
set part_netlist $::env(FLAT_PART_NETLIST)
set part_instances {u_part_nw u_part_ne u_part_sw u_part_se}
set modes {func shift mbist}
set corners {SS slow FF fast}
set inputs [list $top_netlist $part_netlist]
foreach corner [dict keys $corners] {
  set top_spef($corner) $::env(FLAT_TOP_SPEF_$corner)
  set part_spef($corner) $::env(FLAT_PART_SPEF_$corner)
  lappend inputs $top_spef($corner) $part_spef($corner)
}

proc fail_to_run {message} {
  puts "flat timing: FAIL, cannot run: $message"
  exit 1
}

foreach file $inputs {
  if {![file readable $file]} {
    fail_to_run "no file $file"
  }
}
if {$wires eq "estimated"} {
  puts "flat timing: no routed top yet, so the placed top is timed with wires estimated from its placement"
  if {!$tree_built} {
    puts "flat timing: the top has no clock tree yet, so every clock is ideal"
  }
} else {
  puts "flat timing: routed top with extracted wires"
}
puts "flat timing: top $top_netlist, partition $part_netlist"
puts "flat timing: parasitics $top_spef(SS) and $part_spef(SS) at the slow corner, $top_spef(FF) and $part_spef(FF) at the fast"

# Cells of every flavour at both corners, then the macros. No LEF is read,
# so the design links from Liberty alone and keeps the partition instances
# that the parasitics name.
source scripts/netlist_views.tcl
foreach corner [dict keys $corners] {
  set corner_libs($corner) [read_cell_libraries $corner]
}
set macro_libs [read_macro_libraries]
read_physical_cells $build_dir/physical_cells.v

# Link the top with the partition's netlist under each of its four instances
read_verilog $part_netlist
read_verilog $top_netlist
link_design srs_top
foreach instance $part_instances {
  if {[get_cells -quiet $instance] eq ""} {
    fail_to_run "the top has no instance $instance"
  }
  if {[get_property [get_cells $instance] ref_name] ne "srs_part"} {
    fail_to_run "$instance is not an srs_part"
  }
}
puts "flat timing: [llength [get_cells -hierarchical *]] instances linked"

# One scene for each mode and corner. The port budgets count from the mean
# clock arrival at the registers, which the constraints take behind the tree.
set ::clock_tree_built $tree_built
foreach mode $modes {
  set_mode $mode
  foreach {corner role} $corners {
    define_scene ${mode}_$role -mode $mode -liberty [concat $corner_libs($corner) $macro_libs]
  }
}

# Parasitics of the top, then of each partition instance. Where both
# corners have one file, as on ASAP7 with its one set of rules, each file is
# read once for every scene.
proc same_file {first second} {
  expr {$first eq $second || ![catch {exec cmp -s $first $second}]}
}

if {[same_file $top_spef(SS) $top_spef(FF)] && [same_file $part_spef(SS) $part_spef(FF)]} {
  set spef_scenes {{} {}}
} else {
  set spef_scenes {}
  foreach {corner role} $corners {
    foreach mode $modes {
      lappend spef_scenes $corner [list -corner ${mode}_$role]
    }
  }
}
proc read_parasitics {} {
  global spef_scenes top_spef part_spef part_instances
  foreach {corner scene} $spef_scenes {
    if {$corner eq ""} {
      set corner SS
    }
    read_spef {*}$scene $top_spef($corner)
    foreach instance $part_instances {
      read_spef {*}$scene -path $instance $part_spef($corner)
    }
    puts "flat timing: parasitics of the top and the four partitions read[expr {$scene eq {} ? { for every scene} : " for [lindex $scene 1]"}]"
  }
}

# Read the parasitics before the constraints, which take the clock's mean
# arrival at the registers, and again after them, because the timer prices a
# load that the constraints set only once the parasitics are read anew
read_parasitics

# Take the port budgets from the top's own registers, as the top's sign-off
# does with the partitions as boxes. Flat, the partitions' registers would
# pull the mean arrival some 90 ps later and fail the top's input paths by
# the same amount. The top's sign-off also leaves the memory macros out of
# the mean, as blocks of its layout database, which this session has not
# read: run G4's flat timing took a reference macro's clock pin, 45 ps off
# the top's sign-off. While the constraints are read, all_registers
# therefore leaves out every pin inside a partition and every macro, both as
# a command and in the timer's namespace, which the mean arrival's helper
# calls.
set macro_names {}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ fake*"] {
  dict set macro_names [get_full_name $cell] 1
}
proc registers_outside_partitions {command args} {
  global part_instances macro_names
  set pattern "^([join $part_instances |])/"
  set kept {}
  foreach object [$command {*}$args] {
    set name [get_full_name $object]
    if {[regexp $pattern $name] || [dict exists $macro_names $name]
        || [dict exists $macro_names [join [lrange [split $name /] 0 end-1] /]]} {
      continue
    }
    lappend kept $object
  }
  return $kept
}
rename all_registers all_registers_flat
proc all_registers {args} {
  registers_outside_partitions all_registers_flat {*}$args
}
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  ::registers_outside_partitions ::sta::all_registers_flat {*}$args
}
foreach mode $modes {
  read_sdc -mode $mode constraints/srs_top_$mode.sdc
  if {$tree_built} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}
rename all_registers {}
rename all_registers_flat all_registers
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
puts "flat timing: constraints of [join $modes {, }] read, port budgets from the top's own registers"
read_parasitics

# Worst slack of one side in one scene, and its endpoint
proc worst_path {side scene} {
  global build_dir
  set report $build_dir/$scene.$side.rpt
  report_checks -path_delay $side -scenes $scene -group_path_count 1 -format end -digits 2 > $report
  set file [open $report]
  set text [read $file]
  close $file
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(?:\(\S+\)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+\((MET|VIOLATED)\)\s*$} $line -> endpoint required arrival slack]} {
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $endpoint]
      }
    }
  }
  if {$worst eq "" && ![regexp {No paths found} $text]} {
    fail_to_run "cannot read the endpoints in $report"
  }
  return $worst
}

# Report setup and hold of every scene, with the full worst path beside it.
# Routed, setup must keep 10 ps in hand, as sign-off's goal asks of each level.
set setup_floor [expr {$wires eq "extracted" ? 10.0 : 0.0}]
set failed 0
set checked 0
foreach mode $modes {
  foreach {corner role} $corners {
    set scene ${mode}_$role
    foreach {side name} {max setup min hold} {
      set worst [worst_path $side $scene]
      if {$worst eq ""} {
        fail_to_run "no $name path in $scene"
      }
      lassign $worst slack endpoint
      incr checked
      if {$slack < ($name eq "setup" ? $setup_floor : 0.0)} {
        incr failed
        set verdict FAIL
      } else {
        set verdict PASS
      }
      puts [format "%-5s %-5s %-4s %-5s %9.2f ps  %s" $verdict $mode $role $name $slack $endpoint]
      puts "FIGURE flat_${name}_slack_${mode}_${role}_ps $slack"
      report_checks -path_delay $side -scenes $scene -format full_clock_expanded -digits 2 \
        -fields {capacitance slew fanout} > $build_dir/$scene.$name.path.rpt
    }
  }
}
# The worst setup endpoints of operation at the slow corner as a JSON path
# report, for grouping by class (scripts/path_classes.py), when asked
if {[info exists ::env(FLAT_PATHS_JSON)] && $::env(FLAT_PATHS_JSON) ne ""} {
  report_checks -path_delay max -scenes func_slow -group_path_count 3000 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout capacitance slew} -format json > $::env(FLAT_PATHS_JSON)
  puts "flat timing: worst setup endpoints of func_slow written to $::env(FLAT_PATHS_JSON)"
}

# The paths across a partition's edge, which neither level's sign-off times
# whole, in operation
set edge_pins [get_pins -quiet [lmap instance $part_instances {string cat $instance /*}]]
foreach {corner role} $corners {
  foreach {side name} {max setup min hold} {
    set report $build_dir/edge.func_$role.$name.rpt
    report_checks -path_delay $side -scenes func_$role -through $edge_pins -format end -digits 2 > $report
    set file [open $report]
    set slacks [regexp -all -inline -- {-?\d+\.\d+(?=\s+\((?:MET|VIOLATED)\))} [read $file]]
    close $file
    if {[llength $slacks] == 0} {
      fail_to_run "no func path across a partition edge at $role"
    }
    puts [format "flat timing: worst func %s across a partition edge at %s %.2f ps" $name $role [lindex [lsort -real $slacks] 0]]
  }
}

# Worst slack at each group of the top's ports in operation, and inside
# each partition, at both corners
set worst_index 0
proc worst_of {side scene args} {
  global build_dir worst_index
  incr worst_index
  set report $build_dir/worst$worst_index.$scene.$side.rpt
  report_checks -path_delay $side -scenes $scene {*}$args -format end -digits 2 > $report
  set file [open $report]
  set slacks [regexp -all -inline -- {-?\d+\.\d+(?=\s+\((?:MET|VIOLATED)\))} [read $file]]
  close $file
  if {[llength $slacks] == 0} {
    fail_to_run "no $side path in $scene for $args"
  }
  return [lindex [lsort -real $slacks] 0]
}

set port_groups {
  samples_in   {-from {smp_tdata* smp_tvalid smp_tuser*}}
  smp_tready   {-to smp_tready}
  rpt_tready   {-from rpt_tready}
  report_out   {-to {rpt_tdata* rpt_tvalid rpt_tlast}}
  ring_in      {-from {ring_in*}}
  ring_out     {-to {ring_out*}}
}
foreach {group selection} $port_groups {
  lassign $selection direction patterns
  set ports [get_ports $patterns]
  foreach {corner role} $corners {
    set setup [worst_of max func_$role $direction $ports]
    set hold [worst_of min func_$role $direction $ports]
    puts [format "flat timing: ports %-10s func %-4s setup %8.2f ps  hold %8.2f ps" $group $role $setup $hold]
    puts "FIGURE flat_port_setup_${group}_$role $setup"
    puts "FIGURE flat_port_hold_${group}_$role $hold"
  }
}

# rpt_tready must reach only the report's output stage, so that the
# consumer's input delay meets those registers alone
set ready_stage {out_valid skid_valid rpt_tdata rpt_tlast tail_held}
set ready_pattern "^u_spine\\.u_report\\.([join $ready_stage |])(\\\[|\\$)"
set report $build_dir/ready_reach.rpt
report_checks -path_delay max -scenes func_slow -from [get_ports rpt_tready] -group_path_count 100000 \
  -endpoint_path_count 1 -format end > $report
set file [open $report]
set reached {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(\S+)/\S+\s+(?:\(\S+\)\s+)?-?\d+\.\d+\s+-?\d+\.\d+\s+-?\d+\.\d+\s+\((?:MET|VIOLATED)\)\s*$} $line -> cell]} {
    lappend reached $cell
  }
}
close $file
set strays [lsearch -all -inline -regexp -not $reached $ready_pattern]
if {![llength $reached]} {
  fail_to_run "rpt_tready reaches no register"
}
incr checked
if {[llength $strays]} {
  incr failed
  puts "FAIL  rpt_tready reaches [llength $strays] registers outside the report's output stage, such as [lrange $strays 0 4]"
} else {
  puts "PASS  rpt_tready reaches [llength $reached] registers, all in the report's output stage"
}

set data_pins [all_registers -data_pins]
foreach instance $part_instances {
  set pins [lsearch -all -inline -glob [lmap pin $data_pins {get_full_name $pin}] $instance/*]
  if {![llength $pins]} {
    fail_to_run "no register inside $instance"
  }
  set pins [get_pins $pins]
  foreach {corner role} $corners {
    set setup [worst_of max func_$role -to $pins]
    set hold [worst_of min func_$role -to $pins]
    puts [format "flat timing: inside %-9s func %-4s setup %8.2f ps  hold %8.2f ps" $instance $role $setup $hold]
    puts "FIGURE flat_inside_setup_${instance}_$role $setup"
    puts "FIGURE flat_inside_hold_${instance}_$role $hold"
    set edge [get_pins $instance/*]
    set setup [worst_of max func_$role -through $edge]
    set hold [worst_of min func_$role -through $edge]
    puts [format "flat timing: edge   %-9s func %-4s setup %8.2f ps  hold %8.2f ps" $instance $role $setup $hold]
    puts "FIGURE flat_edge_setup_${instance}_$role $setup"
    puts "FIGURE flat_edge_hold_${instance}_$role $hold"
  }
}

# Worst slack through each partition port group, for the budgets document
if {[info exists ::env(FLAT_BUDGET_SLACKS)]} {
  source scripts/budget_slacks.tcl
}

# The run's own checks. Wires estimated from a placement leave a few nets
# bare, so those runs leave the completeness of the wires out. A run for the
# partition budgets only writes the slacks, which the flat timing check
# judges in a run of its own.
if {[info exists ::env(FLAT_BUDGET_SLACKS)]} {
  stage_checks {timed}
  puts "flat timing: slacks for the partition budgets written, $failed of $checked scenes below their floor"
  exit 0
}
if {$wires eq "estimated"} {
  stage_checks {setup hold limits}
} else {
  stage_checks {timed setup hold limits}
}
puts "flat timing: $wires wires, paths in $build_dir"
puts "[expr {$checked - $failed}] passed, $failed failed"
exit [expr {$failed > 0}]
