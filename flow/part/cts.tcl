# Partition clock tree

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/platform.tcl
read_db $build_dir/7_detail_place.odb

source $flow_dir/common/modes.tcl

# Price the tree's wires on M5, where it is routed, and bound its skew so
# that the tree spends none of it on timing
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew

# Read the constraints again behind the tree, so that the port budgets count
# from the registers' mean clock arrival
set ::clock_tree_built 1
foreach mode [lsort [array names flow_sdc]] {
  read_sdc -mode $mode $flow_sdc($mode)
}
set_propagated_clock [all_clocks]
source $flow_dir/common/hold_test_trees.tcl
source $flow_dir/common/repair_test_trees.tcl
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
set stage_name cts
source $flow_dir/common/report_modes.tcl
report_tns

stage_checks {placement power_grid clocked timed}
write_db $build_dir/8_cts.odb
write_def $build_dir/8_cts.def
