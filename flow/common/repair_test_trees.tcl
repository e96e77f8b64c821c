# Repair the test controls' trees behind the clock tree

# The tree step moves clock gates beside their registers, up to 100 um from
# the test tree buffer that reached their SE pins at placement, and test_mode
# then reached them at 0.54 ns against the limit of 0.32 ns. Free the trees,
# repair them with the test controls' case analysis lifted, then read the
# modes again and hold the trees.
foreach inst [test_tree_buffers] {
  $inst setDoNotTouch 0
}
foreach mode [lsort [array names flow_sdc]] {
  set_mode $mode
  unset_case_analysis [get_ports $test_controls]
}
estimate_parasitics -placement
repair_design
foreach mode [lsort [array names flow_sdc]] {
  read_sdc -mode $mode $flow_sdc($mode)
}
set_propagated_clock [all_clocks]
source $flow_dir/common/hold_test_trees.tcl
