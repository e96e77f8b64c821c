# Standard-cell power between occasions against full load

source $::env(LAYOUT_CHECKS)
set build_dir $::env(BUILD_DIR)
set mode $::env(POWER_MODE)
set inputs $::env(POWER_INPUTS)
set windows $::env(POWER_WINDOWS)
set idle_limit_pct 15.0

# Release 1.6: full load at most 55.65 mW, the goal of the 1,228.8 MHz
# grade's plan, with the workload's activity taken at that clock
set full_limit_mw 55.65
set least_annotated_pct 90.0

proc fail_to_run {message} {
  puts "idle power: FAIL, cannot run: $message"
  puts "0 passed, 1 failed"
  exit 1
}

if {$mode eq "top"} {
  set design srs_top
  set scope TOP/srs_tb/dut
  set files [list $inputs/part_netlist.v $inputs/top_netlist.v $inputs/top_spef.spef $inputs/part_spef.spef]
} else {
  set design srs_part
  set scope TOP/srs_tb/dut/u_part_ne
  set files [list $inputs/part_netlist.v $inputs/part_spef.spef]
  puts "idle power: no final top yet, so this is the routed partition alone, with its activity as u_part_ne in the top"
}
foreach file [concat $files $windows/idle.saif $windows/full.saif] {
  if {![file readable $file]} {
    fail_to_run "no file $file"
  }
}

# Typical cells and macros, linked from Liberty alone
source scripts/netlist_views.tcl
read_cell_libraries TT
set macro_masters {}
foreach library [read_macro_libraries] {
  foreach master [get_lib_cells $library/*] {
    lappend macro_masters [get_name $master]
  }
}
read_physical_cells $build_dir/physical_cells.v
read_verilog $inputs/part_netlist.v
if {$mode eq "top"} {
  read_verilog $inputs/top_netlist.v
}
link_design $design

# Functional constraints behind the built tree, and the extracted wires
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
if {$mode eq "top"} {
  read_spef $inputs/top_spef.spef
  foreach instance {u_part_nw u_part_ne u_part_sw u_part_se} {
    read_spef -path $instance $inputs/part_spef.spef
  }
} else {
  read_spef $inputs/part_spef.spef
}
stage_checks {timed}
puts "idle power: $design linked, constraints and wires read"

# Power of one window by group, in mW, and the annotation counts
proc window_power {window} {
  global windows scope build_dir
  read_saif -scope $scope $windows/$window.saif
  with_output_to_variable annotation {report_activity_annotation}
  report_power -digits 6 > $build_dir/$window.power.rpt
  set file [open $build_dir/$window.power.rpt]
  set text [read $file]
  close $file
  set groups {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%?\s*$} $line -> name internal switching leakage total]
        && [string is double -strict $total]} {
      dict set groups $name [expr {1e3 * $total}]
    }
  }
  return [list $groups $annotation]
}

# Share of pins with an activity of their own, from the counts by source
proc annotated_pct {text} {
  set annotated 0
  set total 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} {
      if {$source ne "unannotated"} {
        incr annotated $count
      }
      incr total $count
    }
  }
  if {$total == 0} {
    fail_to_run "cannot read the annotation report:\n$text"
  }
  expr {100.0 * $annotated / $total}
}

# Where a window's standard-cell power goes: each partition, each unit of
# the spine or of the partition alone, and the level's other cells
proc unit_breakdown {window} {
  global build_dir macro_masters design
  report_power -instances [get_cells -hierarchical *] -digits 6 > $build_dir/$window.instances.rpt
  set file [open $build_dir/$window.instances.rpt]
  set units {}
  set counted {}
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s*$} $line -> total name]
        || ![string is double -strict $total]} {
      continue
    }
    set cell [get_cells -quiet $name]
    set name [string map {\\ {}} $name]
    if {[dict exists $counted $name] || $cell eq "" || [get_property $cell ref_name] in $macro_masters} {
      continue
    }
    dict set counted $name 1
    if {![regexp {^(u_part_\w+)/} $name -> unit] && ![regexp {^(u_spine\.u_\w+)} $name -> unit]
        && ![regexp {^(u_\w+)[.\[]} $name -> unit]} {
      set unit "other cells of $design"
    }
    if {![dict exists $units $unit]} {
      dict set units $unit 0.0
    }
    dict set units $unit [expr {[dict get $units $unit] + 1e3 * $total}]
  }
  close $file
  puts "idle power: $window window by unit, highest first"
  foreach {unit power} [lrange [lsort -stride 2 -index 1 -real -decreasing $units] 0 15] {
    puts [format "idle power:   %-24s %7.3f mW" $unit $power]
  }
}

set standard {}
foreach window {idle full} {
  lassign [window_power $window] groups annotation
  foreach name {Sequential Combinational Clock Macro Pad} {
    if {![dict exists $groups $name]} {
      fail_to_run "the $window report has no group $name"
    }
  }
  set cells [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]
  dict set standard $window $cells
  set annotated [annotated_pct $annotation]
  puts [format "idle power: %-4s window %8.3f mW in standard cells (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW; %.1f%% of pins annotated" \
    $window $cells [dict get $groups Sequential] [dict get $groups Combinational] [dict get $groups Clock] \
    [dict get $groups Macro] $annotated]
  if {$annotated < $least_annotated_pct} {
    fail_to_run "only [format %.1f $annotated]% of the pins have an activity of their own in the $window window"
  }
  if {$window eq "idle"} {
    unit_breakdown $window
  }
}

set share [expr {100.0 * [dict get $standard idle] / [dict get $standard full]}]
set idle_passed [expr {$share <= $idle_limit_pct}]
puts [format "%s  idle_power: %.1f%% of full load in standard cells (%.3f mW against %.3f mW), at most %.0f%%" \
  [expr {$idle_passed ? "PASS" : "FAIL"}] $share [dict get $standard idle] [dict get $standard full] $idle_limit_pct]
puts [format "FIGURE idle_power_pct %.1f" $share]

set full_passed [expr {[dict get $standard full] <= $full_limit_mw}]
puts [format "%s  full_load_power: %.3f mW in standard cells, at most %.2f mW" \
  [expr {$full_passed ? "PASS" : "FAIL"}] [dict get $standard full] $full_limit_mw]
puts [format "FIGURE full_load_power_mw %.3f" [dict get $standard full]]

set passed [expr {$idle_passed + $full_passed}]
puts "$passed passed, [expr {2 - $passed}] failed"
exit [expr {$passed != 2}]
