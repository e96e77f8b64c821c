# Top ECO: final database and views

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/platform.tcl
source $flow_dir/top/partition_views.tcl
read_db $build_dir/12_eco_route.odb
set ::clock_tree_built 1
source $flow_dir/common/modes.tcl
set_propagated_clock [all_clocks]

# Fill stays as released, since no cell moved
check_placement
puts "eco finish: [check_antennas -report_file $build_dir/13_antennas.rpt] antenna violations"

# Keep the top's name, so that the views and checks of the top read the
# ECO's database as they read the release's
file mkdir $build_dir/final
write_db $build_dir/10_final.odb
write_def $build_dir/final/$design.def
write_verilog $build_dir/final/$design.v

# Report on the layout tool's own extraction; the final parasitics come from
# the open extractor, as sign-off's do
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/10_final.spef
read_spef $build_dir/10_final.spef
stage_checks {placement power_grid clocked timed routed route_violations}
set stage_name eco_finish
source $flow_dir/common/report_modes.tcl
report_tns
report_clock_latency
