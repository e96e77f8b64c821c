# Top detailed placement

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/platform.tcl
source $flow_dir/top/partition_views.tcl
read_db $build_dir/6_scan_stitch.odb
source $flow_dir/common/modes.tcl

# Put a buffer on every port, as sign-off asks, then buffer long and wide
# nets and legalize. The test controls are constant in every mode, so the
# timer prices no wire on them and the repair would leave them as one net
# each: lift their case analysis for the repair, then read the modes again.
foreach mode [lsort [array names flow_sdc]] {
  set_mode $mode
  unset_case_analysis [get_ports $test_controls]
}
buffer_ports
estimate_parasitics -placement
repair_design
foreach mode [lsort [array names flow_sdc]] {
  read_sdc -mode $mode $flow_sdc($mode)
}
source $flow_dir/common/hold_test_trees.tcl
detailed_placement
improve_placement
check_placement
source $flow_dir/common/check_macros.tcl

estimate_parasitics -placement
set stage_name detail_place
source $flow_dir/common/report_modes.tcl
report_tns

stage_checks {placement power_grid clocked timed}
write_db $build_dir/7_detail_place.odb
write_def $build_dir/7_detail_place.def
