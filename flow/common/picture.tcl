# Picture of a layout

# Take the DEF, the picture's path, the layers to hide and any hardened
# blocks' LEF from the environment
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
if {[info exists ::env(PICTURE_BLOCKS)]} {
  foreach lef $::env(PICTURE_BLOCKS) {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# Show cells, macros and the lower routing under the upper layers, small
# enough for the documents
set options {}
foreach layer $::env(PICTURE_HIDE) {
  lappend options -display_option [list Layers/$layer false]
}
# Keep only the macros and the cells that name patterns pick, such as the
# spare cells, so that they stand out
if {[info exists ::env(PICTURE_ONLY)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set kept 0
    foreach pattern $::env(PICTURE_ONLY) {
      if {[string match $pattern $name]} {
        set kept 1
        break
      }
    }
    if {!$kept} {
      odb::dbInst_destroy $inst
    }
  }
}
# Keep only the wires of the nets that a file lists, such as an ECO's
if {[info exists ::env(PICTURE_NETS)]} {
  set file [open $::env(PICTURE_NETS)]
  set kept [dict create]
  foreach name [split [string trim [read $file]] "\n"] {
    dict set kept $name 1
  }
  close $file
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![dict exists $kept [$net getName]]} {
      odb::dbWire_destroy $wire
    }
  }
}

# Draw a window of the die, in um, without the supply nets, where one is
# asked for
if {[info exists ::env(PICTURE_AREA)]} {
  lappend options -area $::env(PICTURE_AREA) -display_option {Nets/Power false} \
    -display_option {Nets/Ground false}
}
save_image -width 500 {*}$options $::env(PICTURE_PNG)
