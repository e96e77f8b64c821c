# Top routing

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/platform.tcl
source $flow_dir/top/partition_views.tcl
read_db $build_dir/8_cts.odb
set ::clock_tree_built 1
source $flow_dir/common/modes.tcl
set_propagated_clock [all_clocks]

global_route -congestion_iterations 100

# Stop on a partition clock branch that is guided the long way round, since
# the floorplan keeps it short only as long as the ports' gcells stay open
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "srs_part"} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set box [$net getTermBBox]
  set direct [expr {([$box dx] + [$box dy]) / 1000.0}]
  set guided 0.0
  foreach guide [$net getGuides] {
    set shape [$guide getBox]
    set guided [expr {$guided + (max([$shape dx], [$shape dy]) - min([$shape dx], [$shape dy])) / 1000.0}]
  }
  puts [format "route: %s/clk on %s guided %.1f um for %.1f um apart" [$inst getName] [$net getName] $guided $direct]
  if {$guided > 2 * $direct + 20} {
    error "route: the clock branch to [$inst getName]/clk is guided $guided um for $direct um"
  }
}
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $setup_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $build_dir/9_route_drc.rpt

# Repair once more on extracted wires, since the ring's input paths lose most
# of their fast-corner hold margin in detailed routing, and setup fell from
# 10 ps after the tree to 4 ps (run R5); route the changes
repair_routed $setup_margin $hold_margin $platform_dir/rcx_patterns.rules $build_dir/9_route_drc.rpt
check_placement
stage_checks {placement power_grid clocked timed routed route_violations}

# Write the layout before extraction, which drops the router's patches
write_db $build_dir/9_route.odb
write_def $build_dir/9_route.def

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set stage_name route
source $flow_dir/common/report_modes.tcl
report_tns
