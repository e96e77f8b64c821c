# Top ECO: edit the netlist and place the new cells

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/platform.tcl
source $flow_dir/top/partition_views.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
source $flow_dir/common/modes.tcl
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set touched [dict create]
set new_cells {}

# Edits as the netlist difference writes them
proc eco_new_net {name} {
  odb::dbNet_create $::block $name
  dict set ::touched $name 1
}

proc eco_new_cell {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master for $name"
  }
  odb::dbInst_create $::block $cell $name
  lappend ::new_cells $name
}

proc eco_term {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "eco: no pin $pin on $inst_name"
  }
  return $term
}

proc eco_disconnect {inst_name pin} {
  set term [eco_term $inst_name $pin]
  set net [$term getNet]
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
  $term disconnect
}

proc eco_connect {inst_name pin net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  set term [eco_term $inst_name $pin]
  set old [$term getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $term disconnect
  }
  $term connect $net
  dict set ::touched $net_name 1
}

proc eco_remove {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name to remove"
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set ::touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}

source $build_dir/eco_edits.tcl
global_connect

# Drop the wires of every touched net, and the nets left with no pin
set rerouted {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  lappend rerouted $name
}
puts "eco: [llength $new_cells] cells added, [llength $rerouted] nets to route"

# Put each new cell at the centre of the cells that it connects, leaving out
# nets of more than 16 pins, which say little about where a gate belongs.
# Cells that only meet other new cells take their places in later passes.
proc eco_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
        continue
      }
      set box [$cell getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach name $new_cells {
    set inst [$block findInst $name]
    set centre [eco_centre $inst]
    if {$centre ne {}} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach name $new_cells {
  if {[[$block findInst $name] getPlacementStatus] eq "NONE"} {
    error "eco: $name connects to no placed cell"
  }
}

# Make room: take out the fill of the 3 um squares around each new cell,
# which the last stage puts back. Every other cell is fixed while the new ones are legalized.
set room 3000
set near [dict create]
foreach name $new_cells {
  set box [[$block findInst $name] getBBox]
  set column [expr {([$box xMin] + [$box xMax]) / 2 / $room}]
  set row [expr {([$box yMin] + [$box yMax]) / 2 / $room}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      dict set near [expr {$column + $dx}],[expr {$row + $dy}] 1
    }
  }
}
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set key [expr {([$box xMin] + [$box xMax]) / 2 / $room}],[expr {([$box yMin] + [$box yMax]) / 2 / $room}]
  if {[dict exists $near $key]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "eco: $fill_removed fill cells taken out around the new cells"

set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells [$inst getName]] >= 0} {
    continue
  }
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement

# Size the new logic for its wires, with every start cell and
# every untouched net out of reach. Synthesis sized it for estimated wires,
# and the routed top's estimate has read 55 ps short of extraction on these
# paths, so the repair aims that far past the flow's margin. Only
# repair_design may add buffers, for slew and capacitance on new nets.
set new_names [dict create]
foreach name $new_cells {
  dict set new_names $name 1
}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set open_nets [dict create]
foreach name $rerouted {
  dict set open_nets $name 1
}
foreach net [$block getNets] {
  if {![dict exists $open_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
repair_setup_by_sizing [expr {$setup_margin + 55}]
detailed_placement
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Take in the cells and nets that the repair added, the only placed cells
# that are neither held nor new
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    lappend new_cells [$inst getName]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $open_nets [$net getName]]} {
        dict set open_nets [$net getName] 1
        lappend rerouted [$net getName]
      }
    }
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [dict exists $open_nets [$net getName]]} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $new_cells] cells after the repair, [llength $rerouted] nets to route"
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# Report where the new cells went
foreach name $new_cells {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "eco: %s %s at %.3f %.3f" $name [[$inst getMaster] getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

set file [open $build_dir/eco_rerouted.txt w]
puts $file [join $rerouted "\n"]
close $file
set file [open $build_dir/eco_cells.txt w]
puts $file [join $new_cells "\n"]
close $file

estimate_parasitics -placement
set stage_name eco_edit
source $flow_dir/common/report_modes.tcl
report_tns

stage_checks {placement power_grid clocked timed}
write_db $build_dir/11_eco_edit.odb
write_def $build_dir/11_eco_edit.def
