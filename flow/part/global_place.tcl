# Partition global placement

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/platform.tcl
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
global_placement -timing_driven -density $density
source $flow_dir/common/read_regions.tcl
read_regions
source $flow_dir/common/spares.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns

# Judge only the clocks here: the scan inputs are open until the stitch
stage_checks {clocked}
write_db $build_dir/5_global_place.odb
write_def $build_dir/5_global_place.def
