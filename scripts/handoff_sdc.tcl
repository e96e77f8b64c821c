# Hand-off constraints of one level, mode and corner

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set netlist $::env(HANDOFF_NETLIST)
set spef $::env(HANDOFF_SPEF)
set output $::env(HANDOFF_OUTPUT)
set build_dir $::env(BUILD_DIR)
set sdc constraints/${level}_$mode.sdc
set tag "handoff sdc: $level $mode $corner:"

proc fail_to_run {message} {
  global tag
  puts "$tag FAIL, cannot run: $message"
  exit 1
}

set inputs [list $netlist $spef $sdc $::env(HANDOFF_SEQ_LIBERTY)]
if {$level eq "srs_top"} {
  lappend inputs $::env(HANDOFF_PART_LIB) $::env(HANDOFF_PART_LEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    fail_to_run "no file $file"
  }
}
file mkdir $build_dir $build_dir/$level

# Read the LEF of every cell, macro and partition, so that the mean clock
# arrival leaves the blocks' clock pins out, as in sign-off
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_lef $lef_dir/$macro.lef
}
if {$level eq "srs_top"} {
  read_lef $::env(HANDOFF_PART_LEF)
}

# Read the corner's Liberty as the project's timing checks do, but the
# sequential cells from a run-time copy in which the clock gates pass the
# clock whatever their enables, as in sign-off's copy. With the kit's own
# conditions the timer stops the clock at every gate whose scan enable is
# held at 1, so shift would time no register behind a gate.
source scripts/netlist_views.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set view [lindex [lsort [glob $netlist_lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    if {$group eq "SEQ"} {
      set view $::env(HANDOFF_SEQ_LIBERTY)/[file tail $view]
    }
    read_liberty $view
  }
}
read_macro_libraries
if {$level eq "srs_top"} {
  read_liberty $::env(HANDOFF_PART_LIB)
}
read_physical_cells $build_dir/$level/physical_cells_${mode}_$corner.v
read_verilog $netlist
link_design $level
read_spef $spef
puts "$tag netlist $netlist, parasitics $spef"

# Read the project's constraints behind the built tree, then the parasitics
# again, because a load set after the first arrival query is priced only
# once they are read anew
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
read_spef $spef
puts "$tag read $sdc"

# Write the constraints as the timer holds them
set written $build_dir/$level/${mode}_$corner.written.sdc
write_sdc -no_timestamp -digits 6 $written

# Early and late arrival of one clock edge at a pin, from the report
proc clock_arrival {pin clock edge} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set mark [expr {$edge eq "fall" ? "v" : "^"}]
  set pattern [format {\(%s \%s\) r (\S+):(\S+) f (\S+):(\S+)} $clock $mark]
  if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
    fail_to_run "no arrival of $clock at $pin in: $text"
  }
  set early [set ${edge}_early]
  set late [set ${edge}_late]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail_to_run "no $edge arrival of $clock at $pin"
  }
  list $early $late
}

# Rewrite a port delay with a reference pin as a delay from the clock edge.
# The timer takes the pin's late arrival for -max and its early arrival for
# -min, for outputs too, although a capture edge would usually be early for
# setup and late for hold. Keep its reading, which sign-off judged.
proc resolve_delay {line} {
  global references
  if {![regexp {^(set_(?:input|output)_delay) (\S+) (.*)$} $line -> command value rest]
      || ![regexp {^(.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} $rest -> head pin_name tail]
      || ![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $rest -> clock]} {
    fail_to_run "cannot read the port delay: $line"
  }
  set rest "$head$tail"
  if {[llength [get_pins -quiet $pin_name]] != 1} {
    fail_to_run "no pin $pin_name"
  }
  set edge [expr {[regexp { -clock_fall( |$)} $rest] ? "fall" : "rise"}]
  lassign [clock_arrival $pin_name $clock $edge] early late
  dict set references "$clock $pin_name" [list $edge $early $late]
  if {[regexp { -max( |$)} $rest]} {
    set sides max
  } elseif {[regexp { -min( |$)} $rest]} {
    set sides min
  } else {
    set sides {max min}
  }
  if {![regexp { -network_latency_included( |$)} $rest]} {
    set rest "-network_latency_included $rest"
  }
  set lines {}
  foreach side $sides {
    if {$command eq "set_input_delay"} {
      set delay [expr {$value + ($side eq "max" ? $late : $early)}]
    } else {
      set delay [expr {$value - ($side eq "max" ? $late : $early)}]
    }
    set option [expr {[llength $sides] > 1 ? "-$side " : ""}]
    lappend lines [format "%s %.6f %s%s" $command $delay $option $rest]
  }
  return $lines
}

# Resolve the written constraints, one command a line. Global derates are
# split into cell and net derates, which some timers read differently when
# no type is named.
set references {}
set body {}
set file [open $written]
set text [read $file]
close $file
regsub -all {\\\n\s*} $text { } text
foreach line [split $text "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^(set_input_delay|set_output_delay) } $line] && [string match "*-reference_pin*" $line]} {
    lappend body {*}[resolve_delay $line]
  } elseif {[regexp {^set_timing_derate (-early|-late) (\S+)$} $line -> side factor]} {
    lappend body "set_timing_derate $side -cell_delay $factor" "set_timing_derate $side -net_delay $factor"
  } else {
    lappend body $line
  }
}

# Refuse what a plain timer cannot read
foreach line $body {
  regsub -all {\{[^\}]*\}} $line {{}} bare
  if {[regexp {^(source|proc|set |if|foreach|for |while|expr)} $bare] || [regexp {\$|\[expr|-reference_pin} $bare]} {
    fail_to_run "unresolved line: $line"
  }
}
if {![llength [lsearch -all -regexp $body {^set_(input|output)_delay }]]} {
  fail_to_run "no port delay written"
}

# Write the file: title, the arrival behind each clock, then the constraints
set file [open $output w]
puts $file "# Generated by scripts/handoff_sdc.tcl from $sdc: $level, $mode mode, $corner corner"
puts $file "#"
puts $file "# Times in ps, capacitances in fF. Time it on the routed netlist and its"
puts $file "# parasitics with the $corner Liberty views only, and enable recovery,"
puts $file "# removal and clock gating checks. The clock gates must pass the clock"
puts $file "# while their scan enable is held at 1 (shift): in OpenSTA, drop the"
puts $file "# condition on the CLK to GCLK arc of the kit's ICG cells, or every"
puts $file "# register behind a gate goes untimed in shift."
dict for {key arrival} $references {
  lassign $key clock pin_name
  lassign $arrival edge early late
  puts $file "#"
  puts $file "# The port delays of $clock count from its $edge arrival at"
  puts $file "# $pin_name, the register nearest the mean clock arrival, at $corner:"
  puts $file [format "# early %.3f ps, late %.3f ps. Each -max delay below holds the late" $early $late]
  puts $file "# arrival and each -min delay the early one, added at inputs and taken off"
  puts $file "# at outputs."
  puts "$tag $clock from $pin_name, early [format %.3f $early] ps, late [format %.3f $late] ps"
}
puts $file ""
puts $file "set_units -time ps -capacitance fF"
if {![llength [lsearch -all -regexp $body {^set_operating_conditions }]]} {
  puts $file "set_operating_conditions -analysis_type on_chip_variation"
}
foreach line $body {
  puts $file $line
}
close $file
puts "$tag wrote $output, [llength $body] commands"
