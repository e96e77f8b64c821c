# Partition scan stitch

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/platform.tcl
read_db $build_dir/5_global_place.odb

# One chain for each scan input port, all on clk
set chains {}
foreach port [[ord::get_db_block] getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} {
    lappend chains $index
  }
}
set scan_groups [list clk [lsort -integer $chains]]
set chain_map $build_dir/scan_chains.tsv
source $flow_dir/common/scan_stitch.tcl

write_db $build_dir/6_scan_stitch.odb
write_def $build_dir/6_scan_stitch.def
