# Partition routing

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/platform.tcl
read_db $build_dir/8_cts.odb
set ::clock_tree_built 1
source $flow_dir/common/modes.tcl
set_propagated_clock [all_clocks]

# Obstruct the strips along the register files' pins only now: made in the
# floorplan, they changed global placement's congestion estimate enough that
# it spread the cells anew and left 860 global-route overflows
source $flow_dir/common/macro_pin_access.tcl
macro_pin_access

global_route -congestion_iterations 100
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $setup_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $build_dir/9_route_drc.rpt

# Route the nets of any violation left anew, wires removed, on the router's
# other draws. A register file's read data pin beside the ends of the
# macro's M4 rails was left shorted after all rounds of the first draw until
# the floorplan obstructed the strip along the pins; the loop stays as a
# guard, and says when it is needed.
for {set draw 1} {$draw <= 3} {incr draw} {
  set report [open $build_dir/9_route_drc.rpt]
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
    if {$name ni {VDD VSS}} {
      lappend nets $name
    }
  }
  close $report
  set nets [lsort -unique $nets]
  if {[llength $nets] == 0} {
    if {$draw == 1} {
      puts "route: closed on the first draw"
    } else {
      puts "route: closed on redraw [expr {$draw - 1}]"
    }
    break
  }
  if {$draw == 1} {
    puts "route: WARNING the first draw did not close"
  }
  puts "route: [llength $nets] nets with violations routed again, draw $draw: [join $nets { }]"
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $build_dir/9_route_drc.rpt -or_seed $draw
}
# Repair once more on extracted wires: a scan input's path to the first
# register of its chain lost its hold in detailed routing; route the changes
repair_routed $setup_margin $hold_margin $platform_dir/rcx_patterns.rules $build_dir/9_route_drc.rpt
check_placement
stage_checks {placement power_grid clocked timed routed route_violations}

# Write the layout before extraction, which drops the router's patches
write_db $build_dir/9_route.odb
write_def $build_dir/9_route.def

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set stage_name route
source $flow_dir/common/report_modes.tcl
report_tns
