# ASAP7 views for the layout steps

# Take the stage checks of the layout tool in use
source $::env(LAYOUT_CHECKS)

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Technology, cells of the flavours that synthesis and the repairs use, then
# the macros. SLVT is left out: the grade closed with RVT and LVT (run G2a).
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}

# Name the libraries that a read has added
proc libraries_since {known} {
  set added {}
  foreach lib [get_libs -quiet *] {
    if {[get_name $lib] ni $known} {
      lappend added [get_name $lib]
    }
  }
  return $added
}

# Liberty of the slow and the fast corner, unless a stage names others, each
# corner's RVT first. The macros have one typical view, which every corner
# shares, and it is read last because its time unit is ns.
if {![info exists lib_corners]} {
  set lib_corners {SS FF}
}
set corner_roles {SS slow TT typical FF fast}
foreach corner $lib_corners {
  set known [libraries_since {}]
  foreach vt {RVT LVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  set corner_libs($corner) [libraries_since $known]
}
set known [libraries_since {}]
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
set macro_libs [libraries_since $known]
foreach corner $lib_corners {
  lappend corner_libs($corner) {*}$macro_libs
}
