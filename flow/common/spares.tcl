# Spare cell groups

# Needs from the stage: spare_groups, spare_focus (instance pattern and
# groups), spare_kinds (kind and master), spare_tie
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# Split the cells into parts of equal count along the longer side of their
# box, and give each part the cell nearest its centroid
proc spare_points {cells count} {
  if {$count == 1} {
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $cells {
      set sum_x [expr {$sum_x + [lindex $cell 0]}]
      set sum_y [expr {$sum_y + [lindex $cell 1]}]
    }
    set centre_x [expr {$sum_x / [llength $cells]}]
    set centre_y [expr {$sum_y / [llength $cells]}]
    set best ""
    set best_distance inf
    foreach cell $cells {
      lassign $cell x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$distance < $best_distance} {
        set best $cell
        set best_distance $distance
      }
    }
    return [list $best]
  }
  set xs [lmap cell $cells {lindex $cell 0}]
  set ys [lmap cell $cells {lindex $cell 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $cells]
  set first_count [expr {$count / 2}]
  set split [expr {round(double([llength $sorted]) * $first_count / $count)}]
  concat [spare_points [lrange $sorted 0 $split-1] $first_count] \
    [spare_points [lrange $sorted $split end] [expr {$count - $first_count}]]
}

# Collect the placed logic cells
set logic {}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]]
}
if {[llength $logic] < $spare_groups} {
  error "spares: only [llength $logic] logic cells for $spare_groups groups"
}

# Spend the focus groups on their modules' own cells, the rest over all logic
set points {}
set focus_total 0
foreach {pattern count} $spare_focus {
  set members [lmap cell $logic {expr {[string match $pattern [lindex $cell 2]] ? $cell : [continue]}}]
  if {[llength $members] < $count} {
    error "spares: [llength $members] cells match $pattern, too few for $count groups"
  }
  lappend points {*}[spare_points $members $count]
  incr focus_total $count
  puts "spares: $count groups beside $pattern ([llength $members] cells)"
}
lappend points {*}[spare_points $logic [expr {$spare_groups - $focus_total}]]

# Build each group in one row at its point, all inputs on one tie cell. The
# gates, the tie and its net are kept from the repairs, while the flop stays
# free because the tree builder stops at a dont_touch flop.
set tie_master [$db findMaster $spare_tie]
set group_width [$tie_master getWidth]
foreach {kind master_name} $spare_kinds {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  incr group_width [$master getWidth]
}
set spare_count 0
set group 0
foreach point $points {
  lassign $point x y
  set label [format %02d $group]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $group_width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$tie_master getHeight]))}]

  set tie [odb::dbInst_create $block $tie_master spare_${label}_tie]
  set low [odb::dbNet_create $block spare_${label}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $low
    }
  }
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set x [expr {$x + [$tie_master getWidth]}]

  foreach {kind master_name} $spare_kinds {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${label}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
    if {![$master isSequential]} {
      set_dont_touch spare_${label}_$kind
    }
    incr spare_count
  }
  set_dont_touch spare_${label}_tie
  set_dont_touch spare_${label}_low
  incr group
}
global_connect

set spacing [expr {sqrt($row_area / $group) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
puts [format "spares: %d groups, %d cells over %d logic cells (%.2f%%), one group every %.1f um" \
  $group $spare_count [llength $logic] [expr {100.0 * $spare_count / [llength $logic]}] $spacing]
