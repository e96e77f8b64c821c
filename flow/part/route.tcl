# Partition routing

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/platform.tcl
read_db $build_dir/8_cts.odb
set ::clock_tree_built 1
source $flow_dir/common/modes.tcl
set_propagated_clock [all_clocks]

global_route -congestion_iterations 100
estimate_parasitics -global_routing
repair_timing -setup
repair_hold $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $build_dir/9_route_drc.rpt
check_placement
stage_checks {placement power_grid clocked timed routed route_violations}

# Write the layout before extraction, which drops the router's patches
write_db $build_dir/9_route.odb
write_def $build_dir/9_route.def

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set stage_name route
source $flow_dir/common/report_modes.tcl
report_tns
