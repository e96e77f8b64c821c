# ASAP7 views for the layout steps

# Take the stage checks of the layout tool in use
source $::env(LAYOUT_CHECKS)

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Technology, cells of the flavours that synthesis uses, then the macros
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}

# Liberty of one corner, the slow one unless a stage names another; RVT
# first, macros last
if {![info exists lib_corner]} {
  set lib_corner SS
}
foreach vt {RVT LVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
