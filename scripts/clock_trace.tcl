# Partition clock branches stage by stage

# One corner a session, as for the clock pin check. The environment names
# the corner, the database and the parasitics.
source $::env(LAYOUT_CHECKS)
set corner $::env(TRACE_CORNER)
set lib_corners [list $corner]

source flow/top/settings.tcl
source $flow_dir/common/platform.tcl
source $flow_dir/top/partition_views.tcl

proc fail_to_run {message} {
  puts "clock trace: FAIL, cannot run: $message"
  exit 1
}

foreach file [list $::env(TRACE_DB) $::env(TRACE_SPEF)] {
  if {![file readable $file]} {
    fail_to_run "no file $file"
  }
}
read_db $::env(TRACE_DB)

# Look for the four pins in the database before the constraints are read,
# which would stop on a foreign design with a less clear message
set partitions {u_part_nw u_part_ne u_part_sw u_part_se}
set block [ord::get_db_block]
foreach instance $partitions {
  set inst [$block findInst $instance]
  if {$inst eq "NULL" || [$inst findITerm clk] eq "NULL"} {
    fail_to_run "no pin $instance/clk in [file tail $::env(TRACE_DB)]"
  }
  if {[[$inst findITerm clk] getNet] eq "NULL"} {
    fail_to_run "$instance/clk is not connected"
  }
}

set ::clock_tree_built 1
read_sdc $flow_sdc(func)
read_spef $::env(TRACE_SPEF)
set_propagated_clock [all_clocks]
puts "clock trace: $corner corner, [file tail $::env(TRACE_DB)], [file tail $::env(TRACE_SPEF)]"

# Input of a cell that the clock passes: its only input, or else the one
# input that carries a clock
proc clock_input {cell} {
  set inputs [get_pins -quiet -of_objects $cell -filter "direction==input"]
  if {[llength $inputs] > 1} {
    set inputs [lmap input $inputs {expr {[get_property $input clocks] ne "" ? $input : [continue]}}]
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# Walk from a pin up towards the clock port, one driving cell at a time
proc driver_chain {pin} {
  set chain {}
  while {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    lappend chain [get_full_name $cell]
    set pin [clock_input $cell]
  }
  return $chain
}

set chains {}
foreach instance $partitions {
  set chain [driver_chain [get_pins $instance/clk]]
  if {$chain eq ""} {
    fail_to_run "$instance/clk has no driver"
  }
  lappend chains $chain
}

# Find the last cell that all four chains share
set common ""
foreach cell [lindex $chains 0] {
  set shared 1
  foreach chain $chains {
    if {[lsearch -exact $chain $cell] < 0} {
      set shared 0
    }
  }
  if {$shared} {
    set common $cell
    break
  }
}
if {$common eq ""} {
  fail_to_run "the four partition clock pins share no driving cell"
}
puts "clock trace: last common cell $common ([get_property [get_cells $common] ref_name])"

proc output_pin {cell} {
  return [lindex [get_pins -of_objects [get_cells $cell] -filter "direction==output"] 0]
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    fail_to_run "[get_full_name $pin] has no arrival"
  }
  return $value
}

# Wire of a routed net from its driver to one load, by layer. The wire is
# read as a graph of segment centre lines and vias, segments split where
# another shape ends on them, and the shortest way between the two pins'
# shapes is taken. Lengths are in um.
proc wire_node {x y layer} {
  return "[expr {round(2 * $x)}] [expr {round(2 * $y)}] $layer"
}

# Wire nodes on a pin's shapes, or the nearest ones where the wire stops
# just short of them
proc pin_nodes {edges pin_name} {
  set parts [split $pin_name /]
  set inst [[ord::get_db_block] findInst [join [lrange $parts 0 end-1] /]]
  set box [[$inst findITerm [lindex $parts end]] getBBox]
  set nearest {}
  set best ""
  foreach node [dict keys $edges] {
    lassign $node x y
    set gap [expr {max(0, 2 * [$box xMin] - $x, $x - 2 * [$box xMax]) + max(0, 2 * [$box yMin] - $y, $y - 2 * [$box yMax])}]
    if {$best eq "" || $gap < $best} {
      set best $gap
      set nearest [list $node]
    } elseif {$gap == $best} {
      lappend nearest $node
    }
  }
  return $nearest
}

proc wire_branch {net_name driver_name load_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return {}
  }
  set segments {}
  set vias {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shapes isPatch]} {
      continue
    }
    set x [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      lappend vias [list $x $y [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      continue
    }
    set half [expr {min([$shape getDX], [$shape getDY]) / 2.0}]
    if {[$shape getDX] >= [$shape getDY]} {
      lappend segments [list [[$shape getTechLayer] getName] [expr {[$shape xMin] + $half}] $y [expr {[$shape xMax] - $half}] $y]
    } else {
      lappend segments [list [[$shape getTechLayer] getName] $x [expr {[$shape yMin] + $half}] $x [expr {[$shape yMax] - $half}]]
    }
  }

  # Collect the points where shapes end, then the edges between them
  set points {}
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    lappend points [list $x1 $y1 $layer] [list $x2 $y2 $layer]
  }
  foreach via $vias {
    lassign $via x y bottom top
    lappend points [list $x $y $bottom] [list $x $y $top]
  }
  set edges [dict create]
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    set inside {}
    foreach point $points {
      lassign $point x y point_layer
      if {$point_layer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        lappend inside [list [expr {abs($x - $x1) + abs($y - $y1)}] $x $y]
      }
    }
    set previous ""
    foreach point [lsort -real -index 0 -unique $inside] {
      lassign $point offset x y
      set node [wire_node $x $y $layer]
      if {$previous ne "" && $previous ne $node} {
        dict lappend edges $previous [list $node [expr {$offset - $previous_offset}] $layer]
        dict lappend edges $node [list $previous [expr {$offset - $previous_offset}] $layer]
      }
      set previous $node
      set previous_offset $offset
    }
  }
  foreach via $vias {
    lassign $via x y bottom top
    set lower [wire_node $x $y $bottom]
    set upper [wire_node $x $y $top]
    dict lappend edges $lower [list $upper 0 via]
    dict lappend edges $upper [list $lower 0 via]
  }

  set starts [pin_nodes $edges $driver_name]
  set ends [pin_nodes $edges $load_name]
  if {$starts eq "" || $ends eq ""} {
    return {}
  }

  # Shortest way from the driver, keeping the layer of each step
  set distance [dict create]
  set through [dict create]
  foreach node $starts {
    dict set distance $node 0.0
    dict set through $node {}
  }
  set open $starts
  while {[llength $open]} {
    set open [lsort -command [list apply {{distance a b} {
      expr {[dict get $distance $a] < [dict get $distance $b] ? -1 : 1}
    }} $distance] $open]
    set node [lindex $open 0]
    set open [lrange $open 1 end]
    foreach edge [dict get $edges $node] {
      lassign $edge next length layer
      set total [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $next] || $total < [dict get $distance $next]} {
        dict set distance $next $total
        dict set through $next [concat [dict get $through $node] [list $layer $length]]
        lappend open $next
      }
    }
  }
  set best ""
  foreach node $ends {
    if {[dict exists $distance $node] && ($best eq "" || [dict get $distance $node] < [dict get $distance $best])} {
      set best $node
    }
  }
  if {$best eq ""} {
    return {}
  }
  set lengths [dict create]
  foreach {layer length} [dict get $through $best] {
    if {$layer eq "via"} {
      continue
    }
    if {[dict exists $lengths $layer]} {
      set length [expr {$length + [dict get $lengths $layer]}]
    }
    dict set lengths $layer $length
  }
  dict for {layer length} $lengths {
    dict set lengths $layer [expr {$length / 1000.0}]
  }
  return $lengths
}

# Report each path from the common cell's input to the partition's pin
set scene [sta::cmd_scene]
set row "%-5s %-32s %-20s %6s %6s %6s %6s %6s %6s %7s  %s"
set arrivals [dict create]
foreach instance $partitions chain $chains {
  set path [lreverse [lrange $chain 0 [lsearch -exact $chain $common]]]
  puts ""
  puts "clock trace: $instance/clk"
  puts [format $row stage instance cell slew load wire cell wire stage arrival "layers (um)"]
  puts [format $row "" "" "" ps fF um ps ps ps ps ""]
  set stage 0
  foreach cell $path next [concat [lrange $path 1 end] [list ""]] {
    set input [clock_input [get_cells $cell]]
    set output [output_pin $cell]
    set target [expr {$next eq "" ? [get_pins $instance/clk] : [clock_input [get_cells $next]]}]
    set net [get_nets -of_objects $output]
    set load [expr {[$net capacitance $scene max] * 1e15}]
    set layers [wire_branch [get_full_name $net] [get_full_name $output] [get_full_name $target]]
    set length 0.0
    set layer_text {}
    foreach layer [lsort [dict keys $layers]] {
      set length [expr {$length + [dict get $layers $layer]}]
      if {[dict get $layers $layer] >= 0.05} {
        lappend layer_text [format "%s %.1f" $layer [dict get $layers $layer]]
      }
    }
    if {$layer_text eq ""} {
      set layer_text unrouted
    }
    set cell_delay [expr {[arrival $output] - [arrival $input]}]
    set wire_delay [expr {[arrival $target] - [arrival $output]}]
    puts [format "%-5d %-32s %-20s %6.1f %6.2f %6.1f %6.1f %6.1f %6.1f %7.1f  %s" \
      $stage $cell [get_property [get_cells $cell] ref_name] [get_property $input slew_max_rise] $load $length \
      $cell_delay $wire_delay [expr {$cell_delay + $wire_delay}] [arrival $target] [join $layer_text ", "]]
    incr stage
  }
  set pin [get_pins $instance/clk]
  dict set arrivals $instance [arrival $pin]
  puts [format "%-5s %-32s %-20s %6.1f" pin $instance/clk "" [get_property $pin slew_max_rise]]
}

# Arrival at each pin and the north pair against the south pair
puts ""
foreach instance $partitions {
  puts [format "clock trace: %-9s arrival %7.1f ps" $instance [dict get $arrivals $instance]]
}
set north [expr {([dict get $arrivals u_part_nw] + [dict get $arrivals u_part_ne]) / 2.0}]
set south [expr {([dict get $arrivals u_part_sw] + [dict get $arrivals u_part_se]) / 2.0}]
puts [format "clock trace: north minus south %+.1f ps (west %+.1f, east %+.1f) at %s" [expr {$north - $south}] \
  [expr {[dict get $arrivals u_part_nw] - [dict get $arrivals u_part_sw]}] \
  [expr {[dict get $arrivals u_part_ne] - [dict get $arrivals u_part_se]}] $corner]
set sorted [lsort -real [dict values $arrivals]]
puts [format "clock trace: spread %.1f ps at %s" [expr {[lindex $sorted end] - [lindex $sorted 0]}] $corner]
