# Top scan flop swap

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/platform.tcl
source $flow_dir/top/partition_views.tcl
read_db $build_dir/3_pdn.odb

source $flow_dir/common/scan_swap.tcl
global_connect

write_db $build_dir/4_scan_swap.odb
write_def $build_dir/4_scan_swap.def
