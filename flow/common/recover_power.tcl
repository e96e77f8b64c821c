# Threshold-voltage swap by slack

# Worst setup slack of each mode at the slow corner, and worst hold slack of
# each mode at every corner
proc recover_slacks {} {
  global flow_sdc lib_corners corner_roles
  set slacks {}
  foreach mode [lsort [array names flow_sdc]] {
    dict set slacks "$mode setup at slow" [worst_slack -max -scene ${mode}_slow]
    foreach corner $lib_corners {
      set role [dict get $corner_roles $corner]
      dict set slacks "$mode hold at $role" [worst_slack -min -scene ${mode}_$role]
    }
  }
  return $slacks
}

# Standard-cell leakage and total power in uW of one scene, from the groups
# of the power report other than macros and pads
proc cell_power {scene} {
  global build_dir
  report_power -scene $scene -digits 6 > $build_dir/power.rpt
  set file [open $build_dir/power.rpt]
  set text [read $file]
  close $file
  file delete $build_dir/power.rpt
  set leakage 0.0
  set total 0.0
  foreach group {Sequential Combinational Clock} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)\\s+(\\S+)" $text -> group_leakage group_total]} {
      error "recover: the power report has no $group row"
    }
    set leakage [expr {$leakage + 1e6 * $group_leakage}]
    set total [expr {$total + 1e6 * $group_total}]
  }
  list $leakage $total
}

# Worst setup slack through a cell, over all its pins and scenes
proc slack_through {cell} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Give each cell of a list of {cell inst master twin} the master at an index
proc swap_masters {swaps index} {
  foreach swap $swaps {
    [lindex $swap 1] swapMaster [lindex $swap $index]
  }
}

if {![info exists recover_setup_margin]} {
  error "recover: set recover_setup_margin, the setup slack in ps that the swap keeps at every endpoint"
}

# Take the power of the typical corner with simulated activity, if given
set power_scene func_typical
if {[info exists recover_activity]} {
  set_mode func
  puts "recover: activity from $recover_activity"
  source $recover_activity
}

# Note the starting slacks and power
set start_time [clock seconds]
set start_slacks [recover_slacks]
set start_power [cell_power $power_scene]

# Keep each setup slack at the margin, or where it starts if that is lower.
# Hold must not fall below the hold margin, or its start if lower: an RVT
# flop may ask for more hold time, even though its slower clock-to-output
# only adds hold slack downstream.
set floors {}
dict for {check slack} $start_slacks {
  set margin [expr {[string match "* setup *" $check] ? $recover_setup_margin : $hold_margin}]
  dict set floors $check [expr {min($slack, $margin)}]
}

# Swap the cells of one flavour to the next slower one, SLVT to LVT and then
# LVT to RVT, wherever every floor holds
proc recover_flavour {from to} {
  global recover_setup_margin floors

  # Collect the logic cells that have a twin of the slower flavour. Cells
  # that drive a clock net stay as they are, since a slower clock buffer
  # moves the skew that the tree and the hold repair were balanced to.
  set db [ord::get_db]
  set candidates {}
  set clock_cells 0
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$inst isDoNotTouch]} {
      continue
    }
    if {![regsub "_${from}\$" [$master getName] _$to twin_name]} {
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
      continue
    }
    set drives_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      incr clock_cells
      continue
    }
    lappend candidates [list $cell $inst $master $twin]
  }
  set names {R RVT L LVT SL SLVT}
  set from_name [dict get $names $from]
  set to_name [dict get $names $to]
  puts "recover: [llength $candidates] $from_name cells to try, $clock_cells on clock nets kept"

  # Swap in batches, the cells with the most slack through them first, and
  # take back a batch that breaks a floor. A failed batch is tried again at
  # half its size, and a failed single cell keeps its flavour, as does every
  # cell with less slack through it than the margin. The cells are ranked
  # anew after every 64 swaps.
  set batch_limit 512
  set batch $batch_limit
  set swapped 0
  set kept 0
  set rounds 0
  set ranked_at -64
  while {[llength $candidates]} {
    if {$swapped - $ranked_at >= 64} {
      set ranked {}
      foreach candidate $candidates {
        lappend ranked [list [slack_through [lindex $candidate 0]] $candidate]
      }
      set candidates {}
      # A cell on no timed path, such as a buffer of the test controls that
      # every mode holds constant, keeps its flavour: no check here would see
      # its slower edge, while sign-off still holds its slew to the limit
      foreach entry [lsort -real -decreasing -index 0 $ranked] {
        if {[lindex $entry 0] < $recover_setup_margin || [lindex $entry 0] >= 1e29} {
          incr kept
        } else {
          lappend candidates [lindex $entry 1]
        }
      }
      set ranked_at $swapped
      puts "recover: $swapped swapped, $kept kept $from_name, [llength $candidates] left, batch $batch"
      continue
    }

    # Try the next batch
    set trial [lrange $candidates 0 [expr {$batch - 1}]]
    swap_masters $trial 3
    incr rounds
    set passed 1
    dict for {check slack} [recover_slacks] {
      if {$slack < [dict get $floors $check]} {
        set passed 0
      }
    }
    if {$passed} {
      incr swapped [llength $trial]
      set candidates [lrange $candidates [llength $trial] end]
      set batch [expr {min(2 * $batch, $batch_limit)}]
    } else {
      swap_masters $trial 2
      if {[llength $trial] == 1} {
        incr kept
        set candidates [lrange $candidates 1 end]
      } else {
        set batch [expr {([llength $trial] + 1) / 2}]
      }
    }
  }
  puts "recover: $swapped cells swapped to $to_name, $kept kept $from_name, $rounds timing rounds"
}

recover_flavour L R

# Report the swap, slacks and power before and after
set end_slacks [recover_slacks]
set end_power [cell_power $power_scene]
puts "recover: [expr {[clock seconds] - $start_time}] s in all"
dict for {check slack} $start_slacks {
  puts [format "recover: %s slack %.2f ps, was %.2f ps" $check [dict get $end_slacks $check] $slack]
}
foreach name {leakage total} start $start_power end $end_power {
  puts [format "recover: standard-cell %s power at %s %.3f uW, was %.3f uW (%+.1f%%)" \
    $name $power_scene $end $start [expr {100.0 * ($end - $start) / $start}]]
}
