# Top global placement

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/platform.tcl
source $flow_dir/top/partition_views.tcl
read_db $build_dir/4_scan_swap.odb
source $flow_dir/common/modes.tcl

# Aim a margin above the density that the cells need in the rows left
# round the macros and their halos
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
}
set density [expr {min(0.95, $cell_area / $row_area + $place_density_margin)}]
puts [format "global_place: cells fill %.1f%% of the rows, target density %.2f" [expr {100 * $cell_area / $row_area}] $density]
# Keep the spine's cells out of the channels between the north and south
# partitions during global placement. The wires of cells placed there all
# leave by the channel's mouth at the spine, and in run G10 global routing
# overflowed at the west mouth, and at the east one once the west channel
# alone was blocked. The blockages go again afterwards, since the channels'
# end caps and taps lie under them and would fail the placement check.
set die_centre [[$block getDieArea] xCenter]
set channel_blockages {}
foreach side {west east} {
  set boxes [lmap inst [$block getInsts] {
    set box [$inst getBBox]
    set west_of_centre [expr {[$box xMax] < $die_centre}]
    expr {[[$inst getMaster] getName] eq "srs_part" && $west_of_centre == ($side eq "west") ? $box : [continue]}
  }]
  if {[llength $boxes] != 2} {
    error "global_place: [llength $boxes] $side partitions, not 2"
  }
  lassign [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes] south_box north_box
  lappend channel_blockages [odb::dbBlockage_create $block [$south_box xMin] [$south_box yMax] [$south_box xMax] [$north_box yMin]]
  puts [format "global_place: channel between the %s partitions blocked from x %.3f to %.3f um" $side \
    [expr {[$south_box xMin] / 1000.0}] [expr {[$south_box xMax] / 1000.0}]]
}
global_placement -timing_driven -density $density
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

# Bring the reference store's read registers that the broadcast to the west
# partitions pulled into the channel back into the strip between the west
# partitions' edge and the macros' pins; detailed placement legalizes them
set macro_boxes [lmap inst [$block getInsts] {
  expr {[string match $reference_read_macros [$inst getName]] ? [$inst getBBox] : [continue]}
}]
if {[llength $macro_boxes] == 0} {
  error "global_place: no macro matches $reference_read_macros"
}
set strip_right [tcl::mathfunc::min {*}[lmap box $macro_boxes {$box xMin}]]
set strip_left [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "srs_part" && [[$inst getBBox] xMax] <= $strip_right ? [[$inst getBBox] xMax] : [continue]}
}]]
set strip_bottom [tcl::mathfunc::min {*}[lmap box $macro_boxes {$box yMin}]]
set strip_top [tcl::mathfunc::max {*}[lmap box $macro_boxes {$box yMax}]]
set moved 0
set members 0
foreach inst [$block getInsts] {
  set matched 0
  foreach pattern $reference_read_registers {
    if {[string match $pattern [$inst getName]]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  incr members
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set new_x [expr {min(max($x, $strip_left), $strip_right - $width)}]
  set new_y [expr {min(max($y, $strip_bottom), $strip_top - $height)}]
  if {$new_x != $x || $new_y != $y} {
    $inst setLocation $new_x $new_y
    incr moved
  }
}
if {$members == 0} {
  error "global_place: no register matches $reference_read_registers"
}
puts "global_place: $moved of $members reference read registers moved into the strip west of the macros"
source $flow_dir/common/spares.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns

# Judge only the clocks here: the scan inputs are open until the stitch
stage_checks {clocked}
write_db $build_dir/5_global_place.odb
write_def $build_dir/5_global_place.def
