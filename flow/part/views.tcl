# Partition abstract and timing views

# One corner a session, so that no view takes another corner's delays
set corner $::env(VIEW_CORNER)
set lib_corner [dict get {slow SS typical TT fast FF} $corner]

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/platform.tcl
read_db $build_dir/7_detail_place.odb

# Time the view by the functional constraints without input drivers, which
# would count into every arc, and without case analysis, so that the one view
# also carries the scan and BIST arcs of the other modes
read_sdc $build_dir/views/view.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $build_dir/views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $build_dir/views/$design.lef
}
