# Top ECO: route the rewired nets below V5

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/platform.tcl
source $flow_dir/top/partition_views.tcl
read_db $build_dir/11_eco_edit.odb
set ::clock_tree_built 1
source $flow_dir/common/modes.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set open_nets [dict create]
set file [open $build_dir/eco_rerouted.txt]
foreach name [split [string trim [read $file]] "\n"] {
  dict set open_nets $name 1
}
close $file

# Hold every other net as routed, so that the router draws only the
# rewired ones and moves no neighbour
set held {}
foreach net [$block getNets] {
  if {![dict exists $open_nets [$net getName]] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    $net setDoNotTouch 1
    $net setWireType FIXED
    lappend held $net
  }
}
puts "eco route: [dict size $open_nets] nets to route, [llength $held] held"

# Keep the new wires below V5, so that V5 and every mask above it stay as
# released. The detailed router's top layer alone does that; over the
# rewired nets' area and 10 um round it, the global router gets no room on
# the layers above either, so that its guides lead the same way. The global
# router's own top layer can't come down, since it guides every net and
# some partition pins are on M6 and M7.
set margin 10000
set area {}
foreach name [dict keys $open_nets] {
  set box [[$block findNet $name] getTermBBox]
  if {$area eq {}} {
    set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $area x0 y0 x1 y1
    set area [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
lassign $area x0 y0 x1 y1
set area_um [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  {expr {$value / 1000.0}}]
foreach layer $eco_held_layers {
  set_global_routing_region_adjustment $area_um -layer $layer -adjustment 1.0
}
puts "eco route: no room above [lindex $eco_route_layers end] over $area_um um"
global_route -congestion_iterations 100 -allow_congestion
detailed_route -output_drc $build_dir/12_eco_route_drc.rpt -top_routing_layer [lindex $eco_route_layers end]
set_routing_layers -signal [join $route_layers -]

foreach net $held {
  $net setDoNotTouch 0
  $net setWireType ROUTED
}
check_placement

# Write the layout before extraction, which drops the router's patches
write_db $build_dir/12_eco_route.odb
write_def $build_dir/12_eco_route.def

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
stage_checks {placement power_grid clocked timed routed route_violations}
set stage_name eco_route
source $flow_dir/common/report_modes.tcl
report_tns
