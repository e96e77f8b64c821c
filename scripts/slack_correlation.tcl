# Setup slack of the worst endpoints

# Read a setting from the environment
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq "required"} {
    error "slack_correlation: set $name"
  }
  return $default
}

set database [setting CORRELATION_DB required]
set table [setting CORRELATION_OUT required]
set spef [setting CORRELATION_SPEF]
set extract_to [setting CORRELATION_EXTRACT]
set endpoint_count [setting CORRELATION_COUNT 50]
set corners [setting CORRELATION_CORNERS SS]
set modes [setting CORRELATION_MODES func]
set seq_dir [setting CORRELATION_SEQ_DIR]
set views [setting CORRELATION_VIEWS]
set sdc_dir [file normalize [setting CORRELATION_SDC_DIR constraints]]
set timer [setting CORRELATION_TIMER flow]
set cut_ohms [setting CORRELATION_CUT_OHMS]
set extract_options [setting CORRELATION_EXTRACT_OPTIONS]
if {$spef eq "" && $extract_to eq ""} {
  error "slack_correlation: set CORRELATION_SPEF or CORRELATION_EXTRACT"
}
if {$timer ni {flow signoff}} {
  error "slack_correlation: CORRELATION_TIMER is flow or signoff, not $timer"
}
puts "slack_correlation: $database, corners $corners, modes $modes, timer $timer"

# Kit libraries, each corner's RVT first, with the sequential groups
# optionally taken from another folder
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_roles {SS slow TT typical FF fast}
foreach corner $corners {
  set corner_libs($corner) {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set file [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
      if {$group eq "SEQ" && $seq_dir ne ""} {
        set file $seq_dir/[file tail $file]
      }
      read_liberty $file
      lappend corner_libs($corner) $file
    }
  }
}

# Macros last, shared by every corner
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
  foreach corner $corners {
    lappend corner_libs($corner) $lib_dir/$macro.lib
  }
}

read_db $database
set block [ord::get_db_block]
set design [$block getName]

# Partition timing views at the top, one for each corner
if {$design eq "srs_top"} {
  if {$views eq ""} {
    error "slack_correlation: set CORRELATION_VIEWS to the partition's view folder"
  }
  foreach corner $corners {
    set view $views/srs_part_[dict get $corner_roles $corner].lib
    read_liberty $view
    lappend corner_libs($corner) $view
    puts "slack_correlation: view $view"
  }
}

# Set the cut resistance in ohms before extracting
if {$cut_ohms ne ""} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} $cut_ohms {
    [$tech findLayer $layer] setResistance $ohms
    puts "slack_correlation: $layer [[$tech findLayer $layer] getResistance] ohm a cut"
  }
}

# Extract the routed wires, as the recovery stage does
if {$extract_to ne ""} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules {*}$extract_options
  write_spef $extract_to
  set spef $extract_to
}

# One scene for each mode and corner, named as in the flow
foreach mode $modes {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_[dict get $corner_roles $corner] -mode $mode -liberty $corner_libs($corner)
  }
}

# Sign-off reads the wires ahead of the constraints, so that the port
# budgets refer to a register chosen on extracted clock arrivals. The flow
# reads its constraints with no parasitics at all.
if {$timer eq "signoff"} {
  read_spef $spef
}

# Constraints, from the checkout folder so that their own sources resolve
set ::clock_tree_built 1
set here [pwd]
cd [file dirname $sdc_dir]
foreach mode $modes {
  set_mode $mode
  read_sdc -mode $mode $sdc_dir/${design}_$mode.sdc
}
cd $here
set_propagated_clock [all_clocks]

# Sign-off also checks the enables of gating cells that are not clock gates
if {$timer eq "signoff"} {
  set ::sta_gated_clock_checks_enabled 1
  set ::sta_recovery_removal_checks_enabled 1
}

if {$timer eq "flow"} {
  read_spef $spef
}
report_parasitic_annotation

# Worst endpoints at the slow corner of the functional mode. The report
# gives one path an endpoint and that many a path group, so the worst
# endpoints overall are among them.
set scene func_slow
set report [file rootname $table].end
report_checks -path_delay max -scenes $scene -group_path_count $endpoint_count \
  -endpoint_path_count 1 -format end -digits 4 -no_line_splits > $report
set slacks {}
set file [open $report]
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+)(?:\s+\([^)]*\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((?:MET|VIOLATED)\)} $line -> endpoint required arrival slack]} {
    if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
      dict set slacks $endpoint $slack
    }
  }
}
close $file
if {![dict size $slacks]} {
  error "slack_correlation: no endpoint in $report"
}

# Write the table, worst first, in ps
set ranked [lsort -real -index 1 [lmap {endpoint slack} $slacks {list $endpoint $slack}]]
set file [open $table w]
puts $file "endpoint\tslack_ps"
foreach entry [lrange $ranked 0 [expr {$endpoint_count - 1}]] {
  puts $file [join $entry \t]
}
close $file
puts "slack_correlation: worst [lindex $ranked 0 1] ps at [lindex $ranked 0 0], [llength $ranked] endpoints, $table"
