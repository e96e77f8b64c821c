# Macro pins beside the routing tracks

# Give the x, at or west of the one asked for, that puts an M5 track half a
# track pitch outside the macro's pin edge. The router then drops onto each M4
# pin from outside the macro; a via over the pin itself comes too close to the
# ends of the macro's own M4 rails. All pins of a kit macro lie on one edge.
proc on_pin_tracks {x master orient} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
  lassign [$grid getGridPatternX 0] origin count step
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      break
    }
  }
  set outward [expr {$centre < [$master getWidth] / 2 ? -1 : 1}]
  if {$orient in {MY R180}} {
    set centre [expr {[$master getWidth] - $centre}]
    set outward [expr {-$outward}]
  }
  set track [expr {round($x * $dbu) + $centre + $outward * $step / 2}]
  set track [expr {$origin + (($track - $origin) / $step) * $step}]
  expr {($track - $outward * $step / 2 - $centre) / double($dbu)}
}
