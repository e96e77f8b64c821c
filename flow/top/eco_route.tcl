# Top ECO: route the touched nets

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/platform.tcl
source $flow_dir/top/partition_views.tcl
read_db $build_dir/11_eco_edit.odb
set ::clock_tree_built 1
source $flow_dir/common/modes.tcl
set_propagated_clock [all_clocks]

# Guide every net, then route in detail only those without wires. The
# router loads the wires already there and may move them to make way, so
# every net that the edit left alone is marked fixed for the route, except
# those with wire or vias on M1 and M2 over a new cell, which may have to
# give way to its pins.
set block [ord::get_db_block]
set open_nets [dict create]
set file [open $build_dir/eco_rerouted.txt]
foreach name [split [string trim [read $file]] "\n"] {
  dict set open_nets $name 1
}
close $file
set cell_boxes {}
set file [open $build_dir/eco_cells.txt]
foreach name [split [string trim [read $file]] "\n"] {
  set box [[$block findInst $name] getBBox]
  lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $file

proc over_cells {rect} {
  foreach box $::cell_boxes {
    lassign $box x0 y0 x1 y1
    if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
      return 1
    }
  }
  return 0
}

set lower_layers {M1 M2}
set giving_way 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $open_nets [$net getName]] || ![over_cells [$wire getBBox]]} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer in $lower_layers && [over_cells [$shape getBox]]} {
      dict set open_nets [$net getName] 1
      incr giving_way
      break
    }
  }
}
puts "eco route: $giving_way nets with wire on M1 or M2 over new cells may give way"
set held {}
foreach net [$block getNets] {
  if {![dict exists $open_nets [$net getName]] && [$net getSigType] eq "SIGNAL" && [$net getWireType] eq "ROUTED"} {
    $net setDoNotTouch 1
    $net setWireType FIXED
    lappend held $net
  }
}
global_route -congestion_iterations 100
detailed_route -output_drc $build_dir/12_eco_route_drc.rpt

# Size the new logic once more on extracted wires, which go round the fixed
# ones, with every start cell fixed and out of reach. Sizes only: the ECO's
# goal on cells added leaves no room for buffers.
set new_names [dict create]
set file [open $build_dir/eco_cells.txt]
foreach name [split [string trim [read $file]] "\n"] {
  dict set new_names $name 1
}
close $file
set fixed_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend fixed_cells [$inst getName]
    }
  }
}
repair_routed_setup_by_sizing $setup_margin $platform_dir/rcx_patterns.rules $build_dir/12_eco_route_drc.rpt
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
# The repair may take fill out for a larger cell, which the last stage
# puts back
foreach name $fixed_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
foreach net $held {
  $net setDoNotTouch 0
  $net setWireType ROUTED
}
check_placement

# Write the layout before extraction, which drops the router's patches, then
# check it on extracted wires
write_db $build_dir/12_eco_route.odb
write_def $build_dir/12_eco_route.def

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
stage_checks {placement power_grid clocked timed routed route_violations}
set stage_name eco_route
source $flow_dir/common/report_modes.tcl
report_tns
