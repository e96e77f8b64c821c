# Top floorplan

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/platform.tcl
source $flow_dir/top/partition_views.tcl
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
set site_width [expr {[$row_site getWidth] / double($dbu)}]

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

# Size the die from the partition outline, the spine and the channel
set partition [[ord::get_db] findMaster srs_part]
set part_width [expr {[$partition getWidth] / double($dbu)}]
set part_height [expr {[$partition getHeight] / double($dbu)}]
set spine_left $part_width

# Snap the spine's east edge down, not to the nearest site. The router's
# 0.57 um gcells then see an open column at the east partitions' ports: at
# x 136.836 the ports' gcell lay 94% under the partitions' obstructions, was
# closed on M2 to M6, and the clock branches to u_part_ne and u_part_se ran
# 180 um round through the channel on M7.
set spine_right [expr {floor(($part_width + $spine_width) / $site_width + 1e-6) * $site_width}]
set die_width [expr {$spine_right + $part_width}]
set die_height [expr {2 * $part_height + $partition_channel}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $route_layers -]
puts [format "floorplan: die %.3f x %.3f um, spine from x %.3f to %.3f" $die_width $die_height $spine_left $spine_right]

# Place the partitions round the spine. Each must start on the track grid of
# every layer that its ports use, or the router finds no way into them.
set port_layers {}
foreach mterm [$partition getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict set port_layers [[$box getTechLayer] getName] 1
    }
  }
}
foreach {name placement} $partitions {
  lassign $placement side row orient
  set x [expr {$side eq "west" ? 0 : $spine_right}]
  set y [expr {$row eq "south" ? 0 : $part_height + $partition_channel}]
  foreach layer [dict keys $port_layers] {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {[$grid getNumGridPatternsY] == 0} {
      continue
    }
    lassign [$grid getGridPatternY 0] origin count step
    if {round($y * $dbu) % $step != 0} {
      error "floorplan: $name at y $y is off the $layer tracks, whose pitch is [expr {$step / double($dbu)}] um"
    }
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "floorplan: %-10s %-3s x %8.3f y %8.3f" $name $orient $x $y]
}

# Stack the reference macros at the spine's vertical centre
lassign $reference_macros master_name pattern count
set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
    regexp {\[(\d+)\\?\][^\[]*$} [$inst getName] -> index
    lappend found [list $index $inst]
  }
}
if {[llength $found] != $count} {
  error "floorplan: expected $count $master_name matching $pattern, found [llength $found]"
}
set references [lmap item [lsort -integer -index 0 $found] { lindex $item 1 }]
set macro_width [expr {[[[lindex $references 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $references 0] getMaster] getHeight] / double($dbu)}]
set x [snap [expr {($spine_left + $spine_right - $macro_width) / 2}] $site_width]
set y [expr {$die_height / 2 + $macro_halo / 2 + $macro_height}]
foreach inst $references {
  set y [expr {$y - $macro_height}]

  # Keep the macro's M4 pins on the 0.048 um M4 tracks
  set y_pin [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  set x_pin [on_pin_tracks $x [$inst getMaster] $reference_orient]
  place_macro -macro_name [$inst getName] -location [list $x_pin $y_pin] -orientation $reference_orient -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-40s %s x %8.3f y %8.3f" [$inst getName] $reference_orient $x_pin $y_pin]
  set y [expr {$y - $macro_halo}]
}

source $flow_dir/common/check_macros.tcl

# Keep cells out of a halo round every macro and partition
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set halo [expr {[$master getName] eq "srs_part" ? $block_halo : $macro_halo}]
  set box [$inst getBBox]
  set region [list \
    [expr {max(0.0, [$box xMin] / double($dbu) - $halo)}] \
    [expr {max(0.0, [$box yMin] / double($dbu) - $halo)}] \
    [expr {min($die_width, [$box xMax] / double($dbu) + $halo)}] \
    [expr {min($die_height, [$box yMax] / double($dbu) + $halo)}]]
  create_blockage -region $region -inst [$inst getName]
}

# Cut the rows by the wider halo, so that no end cap lies in a keep-out
set row_halo [expr {max($macro_halo, $block_halo)}]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $row_halo -halo_width_y $row_halo

# Ports: a list of patterns on one edge of the spine, centred on it
proc ports_of {patterns} {
  set ports {}
  foreach pattern $patterns {
    set matched [get_ports $pattern]
    if {[llength $matched] == 0} {
      error "floorplan: no port matches $pattern"
    }
    lappend ports {*}[lsort -dictionary -decreasing [lmap port $matched { get_full_name $port }]]
  }
  return $ports
}

proc place_row {ports y} {
  global spine_left spine_right pin_pitch pin_layers
  set start [expr {($spine_left + $spine_right) / 2 - ([llength $ports] - 1) * $pin_pitch / 2}]
  if {$start < $spine_left} {
    error "floorplan: [llength $ports] ports do not fit the spine's edge"
  }
  set index 0
  foreach port $ports {
    set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    place_pin -pin_name $port -layer $layer -location [list [expr {$start + $index * $pin_pitch}] $y] -force_to_die_boundary
    incr index
  }
}

# Samples enter the north edge; the rest leave the south edge round clk
place_row [ports_of $north_pins] $die_height
set south {}
foreach group $south_pins {
  lappend south {*}[ports_of $group]
}
set half [expr {[llength $south] / 2}]
place_row [linsert $south $half $centre_pin] 0

set placed [expr {[llength [ports_of $north_pins]] + [llength $south] + 1}]
if {$placed != [llength [get_ports *]]} {
  error "floorplan: [llength [get_ports *]] ports, $placed placed"
}

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
