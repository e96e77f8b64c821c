# Clock arrival at the partitions' pins

# One corner a session, so that no corner takes another's delays. The make
# include names the corner, the database and the parasitics.
source $::env(LAYOUT_CHECKS)
set corner $::env(PINS_CORNER)
set spread_limit $::env(PINS_SPREAD_PS)
set lib_corners [list $corner]

source flow/top/settings.tcl
source $flow_dir/common/platform.tcl
source $flow_dir/top/partition_views.tcl

proc fail_to_run {message} {
  puts "clock pins: FAIL, cannot run: $message"
  exit 1
}

foreach file [list $::env(PINS_DB) $::env(PINS_SPEF)] {
  if {![file readable $file]} {
    fail_to_run "no file $file"
  }
}
read_db $::env(PINS_DB)
set ::clock_tree_built 1
read_sdc $flow_sdc(func)
read_spef $::env(PINS_SPEF)
set_propagated_clock [all_clocks]

# Late and early rising arrival and slew at each pin, derates included
set late {}
puts "clock pins: $corner corner, [file tail $::env(PINS_DB)], [file tail $::env(PINS_SPEF)]"
foreach instance {u_part_nw u_part_ne u_part_sw u_part_se} {
  set pin [get_pins -quiet $instance/clk]
  if {$pin eq ""} {
    fail_to_run "no pin $instance/clk"
  }
  set arrival [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set slew [get_property $pin slew_max_rise]
  if {![string is double -strict $arrival] || ![string is double -strict $slew]} {
    fail_to_run "$instance/clk has no arrival"
  }
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
  lappend late $arrival
  puts [format "clock pins: %-9s late %7.1f ps  early %7.1f ps  slew %6.1f ps  driver %s (%s)" $instance \
    $arrival $early $slew [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name]]
  puts "FIGURE clock_pin_late_${instance}_$corner $arrival"
  puts "FIGURE clock_pin_slew_${instance}_$corner $slew"
}

set sorted [lsort -real $late]
set spread [expr {[lindex $sorted end] - [lindex $sorted 0]}]
puts "FIGURE clock_pin_spread_$corner $spread"
if {$spread > $spread_limit} {
  puts [format "FAIL  clock pins at %s spread over %.1f ps, more than %g ps" $corner $spread $spread_limit]
  exit 1
}
puts [format "PASS  clock pins at %s spread over %.1f ps, at most %g ps" $corner $spread $spread_limit]
