# Partition floorplan

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/platform.tcl
source $flow_dir/common/scan_cells.tcl
source $flow_dir/common/macro_tracks.tcl

read_verilog $build_dir/synth/$design.v
link_design $design
# Keep the repairs to what timing and the limits ask
repair_for_limits_only
read_sdc $flow_sdc(func)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} {
    break
  }
}
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set site_width [expr {[$row_site getWidth] / double($dbu)}]

# Measure the scan netlist: each flop counts with the area of its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Size the core for the starting utilization at the fixed height
set core_height [expr {$row_count * $row_height}]
set core_width [expr {($cell_area / $start_utilization + $macro_area) / $core_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height] -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $route_layers -]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

# Collect each macro group, ordered by the last index in the instance name
foreach {group spec} $macro_groups {
  lassign $spec master_name pattern count
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      regexp {\[(\d+)\\?\][^\[]*$} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  if {[llength $found] != $count} {
    error "floorplan: $group expects $count $master_name matching $pattern, found [llength $found]"
  }
  set macros($group) [lmap item [lsort -integer -index 0 $found] { lindex $item 1 }]
}

# Work out how wide the logic channels can be. A macro column has a halo on
# each side but the die edge, and two macro columns side by side share one.
proc column_width {column} {
  global macros dbu
  set widest 0.0
  foreach {position orient} [lindex $column 2] {
    set master [[lindex $macros([lindex $column 1]) $position] getMaster]
    set widest [expr {max($widest, [$master getWidth] / double($dbu))}]
  }
  return $widest
}

proc halos_beside {index} {
  global columns
  set before [expr {$index > 0 && [lindex $columns $index-1 0] eq "channel"}]
  set after [expr {$index < [llength $columns] - 1}]
  expr {$before + $after}
}

set last [expr {[llength $columns] - 1}]
set fixed_width 0.0
set column_index 0
foreach column $columns {
  if {[lindex $column 0] eq "macros"} {
    set fixed_width [expr {$fixed_width + [column_width $column] + [halos_beside $column_index] * $macro_halo}]
  }
  incr column_index
}
set free_width [expr {$core_width - $fixed_width}]
if {$free_width <= 0} {
  error "floorplan: macros and halos need [format %.3f $fixed_width] um of [format %.3f $core_width]"
}

# Place the columns from the west edge; the last one lies flush with the east edge
proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

set x 0.0
set column_index 0
foreach column $columns {
  lassign $column kind group arrangement
  if {$kind eq "channel"} {
    set width [snap [expr {$arrangement * $free_width}] $site_width]
    puts [format "floorplan: channel %-7s x %8.3f width %7.3f" $group $x $width]
    set x [expr {$x + $width}]
    incr column_index
    continue
  }

  set placed {}
  set stack 0.0
  foreach {position orient} $arrangement {
    set inst [lindex $macros($group) $position]
    set stack [expr {$stack + [[$inst getMaster] getHeight] / double($dbu)}]
    lappend placed $inst $orient
  }
  set widest [column_width $column]
  if {$column_index > 0 && [lindex $columns $column_index-1 0] eq "channel"} {
    set x [expr {$x + $macro_halo}]
  }
  if {$column_index == $last} {
    set x [expr {$core_width - $widest}]
  }
  set x [snap $x $site_width]

  # Two macros lie flush with the north and south edges; a longer stack is
  # centred on the middle row, with one halo between neighbours
  set count [expr {[llength $placed] / 2}]
  if {$count == 2} {
    set gap [expr {$core_height - $stack}]
    set y [expr {$core_height}]
  } else {
    set gap $macro_halo
    set y [expr {($core_height + $stack + ($count - 1) * $gap) / 2}]
  }
  foreach {inst orient} $placed {
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [expr {$y - $height}]
    set x_pin [on_pin_tracks $x [$inst getMaster] $orient]

    # Keep the macro's M4 pins on the 0.048 um M4 tracks
    set y_pin [expr {floor($y / 0.048 + 1e-6) * 0.048}]
    place_macro -macro_name [$inst getName] -location [list $x_pin $y_pin] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-40s %s x %8.3f y %8.3f" [$inst getName] $orient $x_pin $y_pin]
    set y [expr {$y - $gap}]
  }
  set x [expr {$x + $widest + $macro_halo}]
  incr column_index
}

source $flow_dir/common/check_macros.tcl

# Keep cells out of a halo round every macro
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set region [list \
    [expr {max(0.0, [$box xMin] / double($dbu) - $macro_halo)}] \
    [expr {max(0.0, [$box yMin] / double($dbu) - $macro_halo)}] \
    [expr {min($core_width, [$box xMax] / double($dbu) + $macro_halo)}] \
    [expr {min($core_height, [$box yMax] / double($dbu) + $macro_halo)}]]
  create_blockage -region $region -inst [$inst getName]
}

# Cut the rows round the macros, then place end caps and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Order the ports from north to south along the spine-facing edge
if {$pin_edge ne "west"} {
  error "floorplan: ports go on the west edge, not $pin_edge"
}
proc ports_of {patterns} {
  set ports {}
  foreach pattern $patterns {
    set matched [get_ports $pattern]
    if {[llength $matched] == 0} {
      error "floorplan: no port matches $pattern"
    }
    set named [lmap port $matched { get_full_name $port }]
    set ordered [lsort -dictionary -decreasing $named]
    lappend ports {*}$ordered
  }
  return $ports
}

set sequence {}
set group_index 0
foreach group $pin_groups {
  set ports [ports_of $group]
  if {$group_index == $centre_group} {
    set half [expr {[llength $ports] / 2}]
    set ports [linsert $ports $half $centre_pin]
    set centre_at [expr {[llength $sequence] + $half}]
  }
  lappend sequence {*}$ports
  lappend sequence gap
  incr group_index
}

# Space the ports at the pitch, with a gap between groups, clk at the middle
set offsets {}
set offset 0.0
foreach item $sequence {
  if {$item eq "gap"} {
    set offset [expr {$offset + $pin_group_gap}]
  } else {
    lappend offsets $item $offset
    set offset [expr {$offset + $pin_pitch}]
  }
}
set centre_offset [dict get $offsets $centre_pin]
# Alternate the layers, but keep a port off M6 where an M6 supply strap
# would shut it in; the grid puts a strap centre every half pitch from the offset
lassign [dict get $straps M6] strap_width strap_pitch strap_offset
set strap_clearance [expr {$strap_width / 2 + 0.25}]
set layer_index 0
dict for {port offset} $offsets {
  set layer [lindex $pin_layers [expr {$layer_index % [llength $pin_layers]}]]
  set y [expr {$core_height / 2 - ($offset - $centre_offset)}]
  set from_strap [expr {fmod($y - $strap_offset + $strap_pitch, $strap_pitch / 2)}]
  if {$layer eq "M6" && min($from_strap, $strap_pitch / 2 - $from_strap) < $strap_clearance} {
    set layer M4
  }
  place_pin -pin_name $port -layer $layer -location [list 0 $y] -force_to_die_boundary
  incr layer_index
}
if {[llength [dict keys $offsets]] != [llength [get_ports *]]} {
  error "floorplan: [llength [get_ports *]] ports, [llength [dict keys $offsets]] placed"
}

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
