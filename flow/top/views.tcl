# Top abstract and timing views for chip integration

# One corner a session, so that no view takes another corner's delays
set view_corner $::env(VIEW_CORNER)
set lib_corners [list [dict get {slow SS typical TT fast FF} $view_corner]]

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/platform.tcl
source $flow_dir/top/partition_views.tcl

# Time the routed top behind its built tree, on its extracted wires, with
# each partition timed by its own view of this corner. The constraints are
# the functional ones without input drivers, which would count into every
# arc, and without case analysis, so that the one view also carries the scan
# and BIST arcs.
set view_dir $build_dir/views
read_db $build_dir/10_final.odb
set ::clock_tree_built 1
read_sdc $view_dir/view.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $build_dir/final/$design.spef

write_timing_model -library_name ${design}_$view_corner $view_dir/${design}_$view_corner.lib
report_clock_latency
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
