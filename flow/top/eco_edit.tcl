# Top ECO: rewire spare cells

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/platform.tcl
source $flow_dir/top/partition_views.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
source $flow_dir/common/modes.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set touched [dict create]
set cells_before [llength [$block getInsts]]

# Edits as scripts/eco_spares.py writes them
proc eco_new_net {name} {
  odb::dbNet_create $::block $name
  dict set ::touched $name 1
}

proc eco_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set term [$inst findITerm $pin]
  set net [$::block findNet $net_name]
  if {$term eq "NULL" || $net eq "NULL"} {
    error "eco: no pin $pin on $inst_name, or no net $net_name"
  }
  # Spares, their ties and tie nets are dont_touch against the repairs,
  # which also stops the database from rewiring them
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$term getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    set old_keep [$old isDoNotTouch]
    $old setDoNotTouch 0
    $term disconnect
    $old setDoNotTouch $old_keep
  }
  $term connect $net
  $inst setDoNotTouch $keep
  dict set ::touched $net_name 1
}

source $build_dir/eco_edits.tcl
if {[llength [$block getInsts]] != $cells_before} {
  error "eco: the edit changed the cell count"
}

# Drop the wires of every touched net, which the route stage draws again
set rerouted [lsort [dict keys $touched]]
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $rerouted] nets to route, no cell added, moved or removed"
set file [open $build_dir/eco_rerouted.txt w]
puts $file [join $rerouted "\n"]
close $file

estimate_parasitics -placement
set stage_name eco_edit
source $flow_dir/common/report_modes.tcl
report_tns

stage_checks {placement power_grid clocked timed}
write_db $build_dir/11_eco_edit.odb
