# Partition fill and final views

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/platform.tcl
read_db $build_dir/9_recover.odb
set ::clock_tree_built 1
source $flow_dir/common/modes.tcl
set_propagated_clock [all_clocks]

# Fill every gap in the rows with the listed fillers of the flavours that
# the stage reads, then check the placement and the antennas
set fillers {}
foreach master $filler_cells {
  if {[[ord::get_db] findMaster $master] ne "NULL"} {
    lappend fillers $master
  }
}
filler_placement $fillers
check_placement
puts "finish: [check_antennas -report_file $build_dir/10_antennas.rpt] antenna violations"

stage_checks {placement power_grid clocked timed routed route_violations}

# Write the layout before extraction, which drops the router's patches
file mkdir $build_dir/final
write_db $build_dir/10_final.odb
write_def $build_dir/final/$design.def
write_verilog $build_dir/final/$design.v

# Report on the layout tool's own extraction; the final parasitics come from
# the open extractor, as sign-off's do
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/10_final.spef
read_spef $build_dir/10_final.spef
set stage_name finish
source $flow_dir/common/report_modes.tcl
report_tns
report_clock_latency
