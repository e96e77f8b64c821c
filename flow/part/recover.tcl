# Partition power recovery

# Load the typical corner too, for the power reports
set lib_corners {SS FF TT}

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/platform.tcl
read_db $build_dir/9_route.odb
set ::clock_tree_built 1
source $flow_dir/common/modes.tcl
set_propagated_clock [all_clocks]

# Time on extracted wires, which a swap of the same footprint leaves as they are
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_recover.spef
read_spef $build_dir/9_recover.spef

source $flow_dir/common/recover_power.tcl

check_placement
stage_checks {placement power_grid clocked timed routed route_violations}

write_db $build_dir/9_recover.odb
write_def $build_dir/9_recover.def

set stage_name recover
source $flow_dir/common/report_modes.tcl
report_tns
