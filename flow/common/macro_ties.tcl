# Tie cells of the macros' constant pins

# Synthesis gives all constant macro pins one tie cell, such as the 512 write
# mask pins of the partition's register files, and repair then buffers that
# net with hundreds of cells. Give each group of macro_tie_group neighbouring
# pins of a macro its own tie cell beside them instead, and keep those nets
# whole: a tie net has no slew or load limit to meet.
set block [ord::get_db_block]
set db [ord::get_db]
set macro_tie_count 0
set macro_tie_pins 0
foreach net [$block getNets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match TIE* [[$driver getMaster] getName]]} {
    continue
  }

  # Group the net's macro pins by macro
  set by_macro {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] isBlock]} {
      dict lappend by_macro [$inst getName] $iterm
    }
  }
  dict for {name pins} $by_macro {
    set macro [$block findInst $name]
    set tie_master [$driver getMaster]
    set box [$macro getBBox]
    set core [$block getCoreArea]

    # Cut the macro's pins, in their order along its edge, into groups of at
    # most macro_tie_group, so that each tie's wire stays short and leaves
    # room for the other pins' access
    set placed {}
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      lappend placed [list $y $x $iterm]
    }
    set placed [lsort -integer -index 0 $placed]
    for {set first 0} {$first < [llength $placed]} {incr first $macro_tie_group} {
      set group [lrange $placed $first [expr {$first + $macro_tie_group - 1}]]
      set tie [odb::dbInst_create $block $tie_master macro_tie_$macro_tie_count]
      set tie_net [odb::dbNet_create $block macro_tie_net_$macro_tie_count]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $tie_net
        }
      }

      # Stand the tie macro_tie_gap outside the macro's edge, at the middle of
      # its pins, clear of the cells that the other pins need beside them
      set sum_x 0
      set sum_y 0
      foreach member $group {
        lassign $member y x iterm
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $tie_net
      }
      set pin_x [expr {$sum_x / [llength $group]}]
      set pin_y [expr {$sum_y / [llength $group]}]
      set gap [expr {round($macro_tie_gap * [[ord::get_db_tech] getDbUnitsPerMicron])}]
      if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
        set x [expr {[$box xMin] - $gap - [$tie_master getWidth]}]
      } else {
        set x [expr {[$box xMax] + $gap}]
      }
      set x [expr {max([$core xMin], min($x, [$core xMax] - [$tie_master getWidth]))}]
      $tie setLocation $x $pin_y
      $tie setPlacementStatus PLACED
      set_dont_touch [$tie getName]
      set_dont_touch [$tie_net getName]
      incr macro_tie_count
      incr macro_tie_pins [llength $group]
    }
  }
}
global_connect
puts "macro ties: $macro_tie_count tie cells for $macro_tie_pins constant macro pins"
