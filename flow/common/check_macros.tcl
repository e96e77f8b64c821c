# Stop on a macro that is unplaced, leaves the die or overlaps another

set block [ord::get_db_block]
set die [$block getDieArea]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}
set illegal {}
foreach inst $blocks {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend illegal "[$inst getName] is not placed"
  } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "[$inst getName] leaves the die"
  }
}
foreach first $blocks {
  foreach second [lrange $blocks [expr {[lsearch -exact $blocks $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[$first getName] overlaps [$second getName]"
    }
  }
}
if {[llength $illegal]} {
  error "macros: [join $illegal {; }]"
}
puts "macros: [llength $blocks] placed inside the die without overlap"
