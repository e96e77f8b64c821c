# Partition abstract and timing views

# One corner a session, so that no view takes another corner's delays
set view_corner $::env(VIEW_CORNER)
set lib_corners [list [dict get {slow SS typical TT fast FF} $view_corner]]

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/platform.tcl

# Time the view by the functional constraints without input drivers, which
# would count into every arc, and without case analysis, so that the one view
# also carries the scan and BIST arcs of the other modes. The final view is
# timed behind the built tree on extracted wires; the placed one, which only
# the top's synthesis reads, on ideal clocks and estimated wires.
set view_dir $build_dir/$::env(VIEW_FOLDER)
if {$::env(VIEW_FOLDER) eq "views"} {
  read_db $build_dir/10_final.odb
  set ::clock_tree_built 1
  read_sdc $view_dir/view.sdc
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl
  read_spef $build_dir/final/$design.spef
} else {
  read_db $build_dir/7_detail_place.odb
  read_sdc $view_dir/view.sdc
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$view_corner $view_dir/${design}_$view_corner.lib
report_clock_latency
# Block every layer that the partition uses over its whole area but its
# ports, so that the top routes only above it and reaches the ports from
# outside its edge
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
