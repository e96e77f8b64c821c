# Top scan stitch

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/platform.tcl
source $flow_dir/top/partition_views.tcl
read_db $build_dir/5_global_place.odb

# The spine's chains are the scan inputs that reach no partition. The last
# ones are the ring node's, on ring_clk, and the others are on clk.
set spine_chains {}
set last -1
foreach port [[ord::get_db_block] getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} {
    continue
  }
  set last [expr {max($last, $index)}]
  set net [$port getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend spine_chains $index
  }
}
set spine_chains [lsort -integer $spine_chains]
set ring_chains [lrange $spine_chains end-[expr {$ring_scan_chains - 1}] end]
if {[lindex $ring_chains end] != $last} {
  error "scan stitch: the last scan input $last is not free for the ring chains"
}
set scan_groups [list clk [lrange $spine_chains 0 end-$ring_scan_chains] ring_clk $ring_chains]
set chain_map $build_dir/scan_chains.tsv
source $flow_dir/common/scan_stitch.tcl

write_db $build_dir/6_scan_stitch.odb
write_def $build_dir/6_scan_stitch.def
