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
# the pins see the same cells and wire lengths. Each half of the H has a
# trunk net of its own. With one trunk for both halves the router chose where
# they part, and in run R5 it parted them 5.7 um north of the centre line,
# which left the south pair 7.7 ps late at SS.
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

# Find the row boundary nearest the centre line and the free site nearest
# the centre whose rows above and below are both open. The reference macros
# cover the centre itself, so the trunk buffers stand beside them.
proc trunk_site {centre_x centre_y width} {
  global block
  set rows {}
  set boundary ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    if {$boundary eq "" || abs([$box yMin] - $centre_y) < abs($boundary - $centre_y)} {
      set boundary [$box yMin]
    }
  }
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]

  set fixed {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && [$box yMax] > $boundary - $height && [$box yMin] < $boundary + $height} {
      lappend fixed [list [$box xMin] [$box xMax]]
    }
  }

  set best ""
  foreach upper [lsearch -all -inline -index 0 $rows $boundary] {
    foreach lower [lsearch -all -inline -index 0 $rows [expr {$boundary - $height}]] {
      set high [expr {min([lindex $upper 2], [lindex $lower 2]) - $width}]
      for {set x [expr {max([lindex $upper 1], [lindex $lower 1])}]} {$x <= $high} {incr x $site} {
        if {$best ne "" && abs($x - $centre_x) >= abs([lindex $best 0] - $centre_x)} {
          continue
        }
        set clear 1
        foreach span $fixed {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set best [list $x $boundary [lindex $upper 3] [expr {$boundary - $height}] [lindex $lower 3]]
        }
      }
    }
  }
  return $best
}

proc feed_buffer {name master x y orient input output} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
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

# Mirror the two trunk buffers about the row boundary, so that their outputs
# stand equally far from the centre line
set root_width [[[ord::get_db] findMaster $partition_feed_root] getWidth]
set trunk_site [trunk_site $centre_x [expr {($north + $south) / 2.0}] $root_width]
if {$trunk_site eq ""} {
  error "cts: no free site pair on the centre line for the partition clock trunks"
}
lassign $trunk_site root_x north_root_y north_root_orient south_root_y south_root_orient
set north_trunk [clock_net partition_clock_north_trunk]
set south_trunk [clock_net partition_clock_south_trunk]
set north_net [clock_net partition_clock_north]
set south_net [clock_net partition_clock_south]
set roots [list \
  [feed_buffer partition_clock_north_root_buffer $partition_feed_root $root_x $north_root_y $north_root_orient $feed_net $north_trunk] \
  [feed_buffer partition_clock_south_root_buffer $partition_feed_root $root_x $south_root_y $south_root_orient $feed_net $south_trunk]]
feed_buffer partition_clock_north_buffer $partition_feed_leaf $centre_x $north R0 $north_trunk $north_net
feed_buffer partition_clock_south_buffer $partition_feed_leaf $centre_x $south R0 $south_trunk $south_net
foreach pin $part_pins instance {u_part_nw u_part_ne u_part_sw u_part_se} {
  $pin connect [expr {[string match *_n? $instance] ? $north_net : $south_net}]
}
global_connect

# Keep every clock net that drives no register or macro on M6 and M7: the
# tree's upper levels and the trunks of the H. With the lower layers open,
# the router took the south trunk some 15 um along M5 round the spine's
# wiring below the centre, and the south pair arrived late again.
set_routing_layers -clock $clock_trunk_layers

# Give the trunks triple spacing on M6 and M7. Sign-off's extraction counts
# the coupling to the wires beside each trunk, which differ from north to
# south: with double spacing the south trunk carried 17.1 fF of wire against
# the north's 12.8 fF at the same length, and its pins arrived 7.5 ps late
# at SS (run G5).
create_ndr -name partition_clock_trunk -width *1 -spacing {M1:M5 *1 M6:M7 *3 M8:Pad *1}
assign_ndr -ndr partition_clock_trunk -net partition_clock_north_trunk
assign_ndr -ndr partition_clock_trunk -net partition_clock_south_trunk

# Route both trunks on M6 and M7 at one length
source tools/trunk_hooks.tcl
route_matched {partition_clock_north_trunk partition_clock_south_trunk} $clock_trunk_layers

# Lock the trunk buffers while the placement is legalized, so that the cells
# under them move instead
foreach root $roots {
  $root setPlacementStatus LOCKED
}
detailed_placement
foreach root $roots {
  $root setPlacementStatus PLACED
}
puts "cts: partition clock pins fed by an H from [$common getName], [llength $old_leaves] tree leaves removed"
foreach inst [concat $roots [lmap name {partition_clock_north_buffer partition_clock_south_buffer} {$block findInst $name}]] {
  lassign [$inst getLocation] x y
  puts [format "cts: %s at (%.3f, %.3f) %s" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}

# Read the constraints again behind the tree, so that the port budgets count
# from the registers' mean clock arrival
set ::clock_tree_built 1
foreach mode [lsort [array names flow_sdc]] {
  read_sdc -mode $mode $flow_sdc($mode)
}
set_propagated_clock [all_clocks]
source $flow_dir/common/hold_test_trees.tcl
source $flow_dir/common/repair_test_trees.tcl
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $setup_margin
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
