# Liberty and empty cells for timing netlists without a layout

set netlist_lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc library_names {} {
  lmap lib [get_libs -quiet *] {get_name $lib}
}

# Read one corner's cells of every threshold flavour, the first file of each
# group as the flow takes it, and give the names of the libraries read
proc read_cell_libraries {corner} {
  global netlist_lib_dir
  set known [library_names]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [lsort [glob $netlist_lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  lmap name [library_names] {expr {$name in $known ? [continue] : $name}}
}

# Read the macros' one typical view, last because its time unit is ns
proc read_macro_libraries {} {
  global netlist_lib_dir
  set known [library_names]
  foreach macro {fakeram_256x128 fakeregfile_128x64} {
    read_liberty $netlist_lib_dir/$macro.lib
  }
  lmap name [library_names] {expr {$name in $known ? [continue] : $name}}
}

# Fill, tap and decap cells have no Liberty: give them empty modules, so
# that any other cell without a view still stops the link
proc read_physical_cells {file_name} {
  set file [open $file_name w]
  foreach vt {R L SL} {
    foreach cell {TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      puts $file "module ${cell}_ASAP7_75t_$vt;\nendmodule"
    }
  }
  close $file
  read_verilog $file_name
}
