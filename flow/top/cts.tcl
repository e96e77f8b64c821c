# Top clock tree

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/platform.tcl
source $flow_dir/top/partition_views.tcl
read_db $build_dir/7_detail_place.odb

source $flow_dir/common/modes.tcl

# Price the tree's wires on M5 and bound its skew so that the tree spends
# none of it on timing. The partitions' clock pins count
# with the insertion delay that their timing views give, so the tree reaches
# them that much before the spine's registers.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew

# Feed the four partition clock pins from an H of their own, hung on the
# tree's last buffer common to all four. The tree builder clusters them
# unevenly (one leaf for a north pair, one each in the south), which left
# the pins 13 ps apart at SS; the H is symmetric about the die's centre, so
# the pins see the same cells and wire lengths.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set part_pins {}
foreach instance {u_part_nw u_part_ne u_part_sw u_part_se} {
  lappend part_pins [[$block findInst $instance] findITerm clk]
}

proc clock_drivers {iterm} {
  set drivers {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend drivers $driver
    set net [[lindex [lmap input [$driver getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0] getNet]
  }
  return $drivers
}

set chains [lmap pin $part_pins {clock_drivers $pin}]
set common ""
foreach driver [lindex $chains 0] {
  if {[llength [lsearch -all -exact [lmap chain $chains {expr {[lsearch -exact $chain $driver] >= 0}}] 0]] == 0} {
    set common $driver
    break
  }
}
if {$common eq ""} {
  error "cts: the partition clock pins share no tree buffer"
}
set feed_net [[lindex [lmap output [$common getITerms] {expr {[$output isOutputSignal] ? $output : [continue]}}] 0] getNet]

set old_leaves [lsort -unique [lmap chain $chains {lindex $chain 0}]]
foreach pin $part_pins {
  $pin disconnect
}
foreach leaf $old_leaves {
  set output [lindex [lmap iterm [$leaf getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
  }
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}
set xs {}
set north_y {}
set south_y {}
foreach pin $part_pins instance {u_part_nw u_part_ne u_part_sw u_part_se} {
  lassign [pin_point $pin] x y
  lappend xs $x
  if {[string match *_n? $instance]} {lappend north_y $y} else {lappend south_y $y}
}
set centre_x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
set north [lindex $north_y 0]
set south [lindex $south_y 0]
set centre_y [expr {round(($north + $south) / 2.0)}]

proc feed_buffer {name master x y input output} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}
proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}
set trunk [clock_net partition_clock_trunk]
set north_net [clock_net partition_clock_north]
set south_net [clock_net partition_clock_south]
feed_buffer partition_clock_root_buffer $partition_feed_root $centre_x $centre_y $feed_net $trunk
feed_buffer partition_clock_north_buffer $partition_feed_leaf $centre_x $north $trunk $north_net
feed_buffer partition_clock_south_buffer $partition_feed_leaf $centre_x $south $trunk $south_net
foreach pin $part_pins instance {u_part_nw u_part_ne u_part_sw u_part_se} {
  $pin connect [expr {[string match *_n? $instance] ? $north_net : $south_net}]
}
global_connect
detailed_placement
puts "cts: partition clock pins fed by an H from [$common getName], [llength $old_leaves] tree leaves removed"

# Read the constraints again behind the tree, so that the port budgets count
# from the registers' mean clock arrival
set ::clock_tree_built 1
foreach mode [lsort [array names flow_sdc]] {
  read_sdc -mode $mode $flow_sdc($mode)
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -include_internal_latency
report_clock_latency -include_internal_latency
set stage_name cts
source $flow_dir/common/report_modes.tcl
report_tns

stage_checks {placement power_grid clocked timed}
write_db $build_dir/8_cts.odb
write_def $build_dir/8_cts.def
