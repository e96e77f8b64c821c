# Timing modes of the layout steps

# Give each mode a scene at every corner before its constraints, which ask
# for the registers' clock arrival once the tree is built. Setup is repaired
# at the slow corner and hold at both.
foreach mode [lsort [array names flow_sdc]] {
  set_mode $mode
  foreach corner $lib_corners {
    define_scene ${mode}_[dict get $corner_roles $corner] -mode $mode -liberty $corner_libs($corner)
  }
  read_sdc -mode $mode $flow_sdc($mode)
}
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use
