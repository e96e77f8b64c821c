# Slack figures of one level, mode and corner under one set of constraints

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set kind $::env(CHECK_KIND)
set sdc $::env(CHECK_SDC)
set netlist $::env(CHECK_NETLIST)
set spef $::env(CHECK_SPEF)
set figures $::env(CHECK_FIGURES)
set build_dir $::env(BUILD_DIR)
set tag "handoff sdc check: $level $mode $corner $kind:"

proc fail_to_run {message} {
  global tag
  puts "$tag FAIL, cannot run: $message"
  exit 1
}

set inputs [list $netlist $spef $sdc $::env(HANDOFF_SEQ_LIBERTY)]
if {$level eq "srs_top"} {
  lappend inputs $::env(CHECK_PART_LIB)
}
if {$kind eq "project"} {
  if {$level eq "srs_top"} {
    lappend inputs $::env(CHECK_PART_LEF)
  }
} elseif {$kind ne "handoff"} {
  fail_to_run "unknown kind $kind"
}
foreach file $inputs {
  if {![file readable $file]} {
    fail_to_run "no file $file"
  }
}
file mkdir $build_dir $build_dir/$level

# The project's constraints need the LEF, so that the mean clock arrival
# leaves the blocks' clock pins out, as in sign-off. The hand-off session
# reads nothing but the netlist, parasitics, Liberty and its own SDC.
if {$kind eq "project"} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeregfile_128x64} {
    read_lef $lef_dir/$macro.lef
  }
  if {$level eq "srs_top"} {
    read_lef $::env(CHECK_PART_LEF)
  }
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
  read_liberty $::env(CHECK_PART_LIB)
}
read_physical_cells $build_dir/$level/physical_cells_${mode}_${corner}_$kind.v
read_verilog $netlist
link_design $level
puts "$tag netlist $netlist, parasitics $spef"

# Read the constraints and parasitics as sign-off does, or the hand-off SDC
# alone before the parasitics
if {$kind eq "project"} {
  read_spef $spef
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  read_sdc $sdc
  read_spef $spef
}
puts "$tag read $sdc"

# Time the checks that sign-off times
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Write the worst slacks and the slack at every port
proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  format %.4f $value
}

set out [open $figures.new w]
foreach {side name} {max setup min hold} {
  set worst [worst_slack -$side]
  puts $out "worst\t$name\t[slack_text $worst]"
  puts "$tag worst $name [slack_text $worst] ps"
}
set ports 0
foreach port [get_ports *] {
  if {[get_property $port direction] ni {input output}} {
    continue
  }
  incr ports
  foreach {side name} {max setup min hold} {
    puts $out "port\t$name\t[slack_text [get_property $port slack_$side]]\t[get_full_name $port]"
  }
}
close $out
file rename -force $figures.new $figures
puts "$tag slacks of $ports ports in $figures"
