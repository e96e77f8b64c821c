# Macro pin access

# A register file's abstract leaves M4 open in a 0.1 um strip along its pin
# edge, where its own M4 rails end 48 nm inside. The router dropped a via into
# that strip and its M4 enclosure met a rail end. Obstruct M4 beyond the pins'
# ends and V4 over the whole strip, so that each pin is reached on M4 from
# outside the macro, as on a macro whose M4 obstruction reaches its edge.
proc macro_pin_access {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m4 [$tech findLayer M4]
  set v4 [$tech findLayer V4]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }

    # Find the open strip between the pins' inner ends and the M4 obstruction
    set pin_end 0
    set pin_centre 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $m4} {
            set pin_end [expr {max($pin_end, [$box xMax])}]
            set pin_centre [expr {([$box xMin] + [$box xMax]) / 2}]
          }
        }
      }
    }
    if {$pin_centre > [$master getWidth] / 2} {
      error "macro pin access: [$master getName] has its pins on the east edge"
    }
    set obstruction_start 0
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $m4} {
        set obstruction_start [$box xMin]
      }
    }
    if {$obstruction_start <= $pin_end} {
      continue
    }

    # Mirror the strip with the instance
    set bbox [$inst getBBox]
    switch [$inst getOrient] {
      R0 {
        set strip [list [expr {[$bbox xMin] + $pin_end}] [expr {[$bbox xMin] + $obstruction_start}]]
        set edge [$bbox xMin]
      }
      MY {
        set strip [list [expr {[$bbox xMax] - $obstruction_start}] [expr {[$bbox xMax] - $pin_end}]]
        set edge [$bbox xMax]
      }
      default {
        error "macro pin access: [$inst getName] has orientation [$inst getOrient]"
      }
    }
    lassign $strip x1 x2
    odb::dbObstruction_create $block $m4 $x1 [$bbox yMin] $x2 [$bbox yMax]
    if {[$inst getOrient] eq "R0"} {
      odb::dbObstruction_create $block $v4 $edge [$bbox yMin] $x2 [$bbox yMax]
    } else {
      odb::dbObstruction_create $block $v4 $x1 [$bbox yMin] $edge [$bbox yMax]
    }
    incr count
  }
  puts "macro pin access: strips obstructed along the pin edges of $count macros"
}
