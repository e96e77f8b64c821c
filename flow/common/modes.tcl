# Timing modes of the layout steps

# Give each mode its scene at the slow corner before its constraints, which
# ask for the registers' clock arrival once the tree is built
foreach mode [lsort [array names flow_sdc]] {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty [lmap lib [get_libs *] { get_name $lib }]
  read_sdc -mode $mode $flow_sdc($mode)
}
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use
