# Read register regions

# Bring a macro unit's read and bank select registers that global placement
# drew away from the macros back beside their pins, and hold them there in a
# region. The clock gate on the read registers let placement pull them
# toward it and their loads, 28 um away round the macro (runs P12, R5).
#
# Each entry of read_regions gives a name, the macros, the register patterns,
# the region's depth out from the macros' halo in um (or the channel between
# two pin edges that face each other) and the density that sets its height.
# Only registers farther than read_register_reach um from the nearest pin
# edge of the unit's macros join the region. Regions that held every such
# register, made before global placement or over the macros' whole height,
# spoiled the placement round them (worst setup slack before the tree -370
# and -553 ps, against -18 ps without).
proc unescaped {name} {
  string map {\\ {}} $name
}

proc read_regions {} {
  global read_regions read_register_reach macro_halo
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set reach [expr {round($read_register_reach * $dbu)}]
  set halo [expr {round($macro_halo * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  foreach {name macro_pattern register_patterns depth density} $read_regions {

    # Find the macros' pin edges
    set strips {}
    set west_edges {}
    set east_edges {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] || ![string match $macro_pattern [unescaped [$inst getName]]]} {
        continue
      }
      set box [$inst getBBox]
      if {[$inst getOrient] eq "R0"} {
        set edge [$box xMin]
        lappend west_edges $edge
      } else {
        set edge [$box xMax]
        lappend east_edges $edge
      }
      lappend strips [list $edge [$box yMin] [$box yMax]]
    }
    if {[llength $strips] == 0 || [llength [lsort -unique $west_edges]] > 1 || [llength [lsort -unique $east_edges]] > 1} {
      error "read regions: $name: macros $macro_pattern have no common pin edge"
    }

    # Take the registers that lie too far from every pin edge
    set members {}
    set total 0
    set area 0.0
    set y_sum 0.0
    foreach inst [$block getInsts] {
      set inst_name [unescaped [$inst getName]]
      set matched 0
      foreach pattern $register_patterns {
        if {[string match $pattern $inst_name]} {
          set matched 1
          break
        }
      }
      if {!$matched} {
        continue
      }
      incr total
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set nearest [tcl::mathfunc::min {*}[lmap strip $strips {
        lassign $strip edge y1 y2
        expr {abs($x - $edge) + max(0, $y1 - $y, $y - $y2)}
      }]]
      if {$nearest > $reach} {
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        set y_sum [expr {$y_sum + $y}]
      }
    }
    if {$total == 0} {
      error "read regions: $name: no instance matches $register_patterns"
    }
    if {[llength $members] == 0} {
      puts "read regions: $name: all $total registers lie within $read_register_reach um of the pins"
      continue
    }

    # Take a strip outside one pin edge, or the channel between two that face
    # each other, on whole sites
    if {[llength $west_edges] && [llength $east_edges]} {
      set x1 [expr {[lindex $east_edges 0] + $halo}]
      set x2 [expr {[lindex $west_edges 0] - $halo}]
      if {$x2 <= $x1} {
        error "read regions: $name: the pin edges of $macro_pattern face away from each other"
      }
    } elseif {[llength $west_edges]} {
      set x1 [expr {max([$core xMin], [lindex $west_edges 0] - $halo - round($depth * $dbu))}]
      set x2 [expr {[lindex $west_edges 0] - $halo}]
    } else {
      set x1 [expr {[lindex $east_edges 0] + $halo}]
      set x2 [expr {min([$core xMax], [lindex $east_edges 0] + $halo + round($depth * $dbu))}]
    }
    set x1 [expr {($x1 + $site_width - 1) / $site_width * $site_width}]
    set x2 [expr {$x2 / $site_width * $site_width}]

    # Size it for its members, in whole rows round their mean height
    set rows [expr {max(2, int(ceil($area / $density / ($x2 - $x1) / $row_height)))}]
    set y_low [tcl::mathfunc::min {*}[lmap strip $strips { lindex $strip 1 }]]
    set y_high [tcl::mathfunc::max {*}[lmap strip $strips { lindex $strip 2 }]]
    set y1 [expr {round($y_sum / [llength $members]) - $rows * $row_height / 2}]
    set y1 [expr {min(max($y1, $y_low), $y_high - $rows * $row_height) / $row_height * $row_height}]
    set y2 [expr {$y1 + $rows * $row_height}]

    # Make the region and move its members in
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    foreach inst $members {
      $region addInst $inst
      lassign [$inst getLocation] x y
      set master [$inst getMaster]
      $inst setLocation [expr {min(max($x, $x1), $x2 - [$master getWidth])}] \
        [expr {min(max($y, $y1), $y2 - [$master getHeight])}]
    }
    puts [format "read regions: %s: %d of %d registers farther than %g um from the pins, moved into x %.3f to %.3f, y %.3f to %.3f" \
      $name [llength $members] $total $read_register_reach [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}] \
      [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}]]
  }
}
