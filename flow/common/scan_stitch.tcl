# Stitch the scan flops into chains by place

# Needs from the stage: scan_groups (clock port and chain indexes), scan_max_chain,
# scan_band_height, scan_end_barred (flops that may not end a chain), chain_map
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_gate [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]

# Follow a clock pin back through buffers and clock gates to its port
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Name the clock gate that drives a clock pin, or the root for none
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      return [expr {$driver eq "" ? "root" : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return root
}

# Give an output pin a net, made if it has none
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Remove a net that nothing reads, with the cells that only drove it
proc drop_unread {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    drop_unread $input
  }
}

# Sort the scan flops of each clock by place and cut them into chains
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set port [clock_port_of [$inst findITerm CLK]]
  dict lappend scan_flops $port $inst
}

set map [open $chain_map w]
puts $map "chain\torder\tflop"
set test_mode [[$block findBTerm test_mode] getNet]
set core [$block getCoreArea]
set band [expr {round($scan_band_height * $dbu)}]
foreach {clock chains} $scan_groups {
  if {![dict exists $scan_flops $clock]} {
    error "scan stitch: no scan flop on clock $clock"
  }
  set flops [dict get $scan_flops $clock]
  dict unset scan_flops $clock
  set count [llength $chains]
  set length [expr {int(ceil([llength $flops] / double($count)))}]
  if {$length > $scan_max_chain} {
    error "scan stitch: [llength $flops] flops on $clock need chains of $length, over $scan_max_chain"
  }

  # Keep the flops of each clock gate together, so that a shift path seldom
  # runs between a gated and a free branch of the tree, whose skew calls for
  # hold buffers. Within a gate's flops, snake through bands of rows: west to
  # east, then east to west. The gates follow one another by the place of
  # their flops' centre.
  set domains {}
  foreach inst $flops {
    dict lappend domains [clock_gate_of [$inst findITerm CLK]] $inst
  }
  set domain_keys {}
  dict for {domain members} $domains {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_band [expr {int(($sum_y / [llength $members] - [$core yMin]) / $band)}]
    set centre_x [expr {round($sum_x / [llength $members])}]
    lappend domain_keys [list $centre_band [expr {$centre_band % 2 ? -$centre_x : $centre_x}] $domain]
  }
  set ordered {}
  foreach key [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $domain_keys]]] {
    set keyed {}
    foreach inst [dict get $domains [lindex $key 2]] {
      lassign [$inst getLocation] x y
      set row_band [expr {($y - [$core yMin]) / $band}]
      set along [expr {$row_band % 2 ? -$x : $x}]
      lappend keyed [list $row_band $along [$inst getName] $inst]
    }
    lappend ordered {*}[lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $item 3 }]
  }
  puts "scan stitch: [llength $flops] flops on $clock behind [dict size $domains] clock gates or roots"

  foreach chain $chains {
    set members [lrange $ordered 0 [expr {$length - 1}]]
    set ordered [lrange $ordered $length end]

    # End the chain at its west end, near the ports, so that the path from the
    # last flop to the scan output stays short at the top
    if {[lindex [[lindex $members 0] getLocation] 0] < [lindex [[lindex $members end] getLocation] 0]} {
      set members [lreverse $members]
    }

    # End no chain on a flop that the list bars, such as a first synchronizer stage
    set last [expr {[llength $members] - 1}]
    foreach pattern $scan_end_barred {
      if {[string match $pattern [[lindex $members $last] getName]]} {
        set members [linsert [lreplace $members $last $last] $last-1 [lindex $members $last]]
      }
    }

    # Scan input port to the first flop, then each QN to the next SI
    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $port connect $previous
    }
    set order 0
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [net_of [$inst findITerm QN] "scan_chain_${chain}_$order"]
      puts $map "$chain\t$order\t[$inst getName]"
      incr order
    }

    # Gate the chain's end with test_mode onto the scan output port
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
      $port disconnect
      drop_unread $old
    }
    set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $port connect $out_net
    set gate [odb::dbInst_create $block $scan_gate "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $out_net
    set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    $gate setLocation [$core xMin] [$pin_box yMin]
    $gate setPlacementStatus PLACED
    puts "scan stitch: chain $chain on $clock, [llength $members] flops"
  }
  if {[llength $ordered] > 0} {
    error "scan stitch: [llength $ordered] flops on $clock left over"
  }
}
close $map

if {[dict size $scan_flops] > 0} {
  error "scan stitch: no chains for the flops of [dict keys $scan_flops]"
}
global_connect
