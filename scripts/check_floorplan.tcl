# Floorplan and scan check of a placed level

set failures 0
set passes 0

proc verdict {name ok detail} {
  global failures passes
  if {$ok} {
    incr passes
    puts "PASS  $name: $detail"
  } else {
    incr failures
    puts "FAIL  $name: $detail"
  }
}

# Any error below means that the check could not run, which fails it
proc cannot_run {message} {
  puts "FAIL  check could not run: $message"
  puts "0 passed, 1 failed"
  exit 1
}

if {[llength $argv] != 5} {
  cannot_run "usage: check_floorplan.tcl SETTINGS LIMITS START_DEF PLACED_DEF CHAIN_MAP"
}
lassign $argv settings_file limits_file start_def placed_def chain_map
foreach file [list $settings_file $limits_file $start_def $placed_def $chain_map] {
  if {![file readable $file]} {
    cannot_run "no file $file"
  }
}

# Read the flow's settings as the flow does
if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) [file dirname $placed_def]
}
if {[catch {source $settings_file} message]} {
  cannot_run "settings: $message"
}

# Read the top routing layer of the specification
set top_layer ""
set top_supply_layer ""
set in_routing 0
set limits [open $limits_file]
foreach line [split [read $limits] "\n"] {
  if {[regexp {^\s*\[(.*)\]\s*$} $line -> table]} {
    set in_routing [expr {$table eq "routing"}]
  } elseif {$in_routing && [regexp {^\s*top_layer\s*=\s*"(\w+)"} $line -> layer]} {
    set top_layer $layer
  } elseif {$in_routing && [regexp {^\s*top_supply_layer\s*=\s*"(\w+)"} $line -> layer]} {
    set top_supply_layer $layer
  }
}
close $limits
if {$top_layer eq ""} {
  cannot_run "$limits_file gives no \[routing\] top_layer"
}
if {$top_supply_layer eq ""} {
  set top_supply_layer $top_layer
}

# Sizes and classes of the cells and macros from the kit's LEF
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set lefs [list {*}[glob $lef_dir/asap7sc7p5t_28_*_1x_*.lef] $lef_dir/fakeram_256x128.lef $lef_dir/fakeregfile_128x64.lef]
if {[info exists part_views]} {
  lappend lefs $part_views/srs_part.lef
}
foreach lef $lefs {
  if {![file readable $lef]} {
    cannot_run "no LEF $lef"
  }
  set file [open $lef]
  set macro ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
      set class($macro) ""
    } elseif {$macro ne "" && [regexp {^\s+CLASS\s+([^;]+);} $line -> kind]} {
      set class($macro) [string trim $kind]
    } elseif {$macro ne "" && [regexp {^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
      set size($macro) [list $width $height]
    }
  }
  close $file
}

# Read the parts of a DEF that the checks need; stop on a statement that
# they cannot read
proc read_def {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set def [dict create components {} pins {} blockages {} rows {} wires {} special {} passed {}]
  set section ""
  set statement ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    if {$section eq ""} {
      if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units]} {
        dict set def units $units
      } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x1 y1 x2 y2]} {
        dict set def die [list $x1 $y1 $x2 $y2]
      } elseif {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;} $line -> x y count rows step_x step_y]} {
        dict lappend def rows [list $x $y [expr {$x + $count * $step_x}] [expr {$y + $rows * max($step_y, 1)}]]
      } elseif {[regexp {^(COMPONENTS|PINS|BLOCKAGES|NETS|SPECIALNETS) \d+ ;} $line -> section]} {
        set statement ""
      } elseif {[regexp {^DIEAREA} $line] || [regexp {^ROW } $line]} {
        error "$path: cannot read '$line'"
      }
      continue
    }
    if {$line eq "END $section"} {
      set section ""
      continue
    }
    append statement " " $line
    if {![string match "*;" $line]} {
      continue
    }
    set statement [string trim $statement]
    switch $section {
      COMPONENTS {
        if {![regexp {^- (\S+) (\S+)(.*);$} $statement -> name master rest]} {
          error "$path: cannot read component '$statement'"
        }
        set place ""
        if {[regexp {\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $rest -> x y orient]} {
          set place [list $x $y $orient]
        }
        dict set def components $name [list $master $place]
      }
      PINS {
        if {![regexp {^- (\S+) \+ NET (\S+)} $statement -> name net]} {
          error "$path: cannot read pin '$statement'"
        }
        set special [regexp {\+ SPECIAL} $statement]
        set shapes {}
        foreach {all layer x1 y1 x2 y2} [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement] {
          lappend shapes [list $layer $x1 $y1 $x2 $y2]
        }
        set place ""
        regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $statement -> px py porient
        if {[info exists px]} {
          set place [list $px $py $porient]
          unset px py porient
        }
        dict set def pins $name [list $special $shapes $place]
      }
      BLOCKAGES {
        if {[regexp {^- PLACEMENT(.*)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$} $statement -> options x1 y1 x2 y2]} {
          set owner ""
          regexp {\+ COMPONENT (\S+)} $options -> owner
          dict lappend def blockages [list $owner $x1 $y1 $x2 $y2]
        } elseif {![regexp {^- LAYER } $statement]} {
          error "$path: cannot read blockage '$statement'"
        }
      }
      NETS {
        foreach layer [regexp -all -inline {(?:ROUTED|NEW|FIXED) (M\d+)} $statement] {
          dict set def wires [lindex $layer end] 1
        }

        # Note the scan inputs that run on into a hardened block's own chain,
        # which only the layout before placement shows unbuffered
        if {[regexp {\( PIN (scan_in\[\d+\]) \)} $statement -> port] && [regexp {\( (?!PIN )\S+ scan_in\[\d+\] \)} $statement]} {
          dict set def passed $port 1
        }
      }
      SPECIALNETS {
        foreach layer [regexp -all -inline {(?:ROUTED|NEW|FIXED) (M\d+)} $statement] {
          dict set def special [lindex $layer end] 1
        }
      }
    }
    set statement ""
  }
  if {$section ne ""} {
    error "$path: section $section does not end"
  }
  foreach key {units die} {
    if {![dict exists $def $key]} {
      error "$path: no [string toupper $key]"
    }
  }
  return $def
}

if {[catch {read_def $start_def} start]} {
  cannot_run $start
}
if {[catch {read_def $placed_def} placed]} {
  cannot_run $placed
}
foreach def [list $start $placed] {
  dict for {name component} [dict get $def components] {
    if {![info exists class([lindex $component 0])]} {
      cannot_run "no LEF for [lindex $component 0] of $name"
    }
  }
}

proc layer_level {layer} {
  if {![regexp {^M(\d+)$} $layer -> level]} {
    error "not a metal: $layer"
  }
  return $level
}

# Utilization at the start of placement: the cells of the scan netlist over
# the core less the macros
set units [dict get $start units]
lassign [dict get $start die] x1 y1 x2 y2
set core_area [expr {double($x2 - $x1) * ($y2 - $y1) / ($units * $units)}]
set cell_area 0.0
set macro_area 0.0
dict for {name component} [dict get $start components] {
  set master [lindex $component 0]
  lassign $size($master) width height
  switch -glob $class($master) {
    BLOCK* {
      set macro_area [expr {$macro_area + $width * $height}]
    }
    "CORE WELLTAP" {
    }
    default {
      set cell_area [expr {$cell_area + $width * $height}]
    }
  }
}
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
if {[info exists start_utilization]} {
  verdict utilization [expr {abs($utilization - $start_utilization) <= 0.005}] \
    [format "%.2f%% of the core less macros at the start of placement, planned %.0f%%" \
      [expr {100 * $utilization}] [expr {100 * $start_utilization}]]
} else {
  puts [format "NOTE  utilization: %.2f%% of the core less macros; this level plans none" [expr {100 * $utilization}]]
}

# Orientation of every macro as the columns plan it
set orientation_names {R0 N MY FN MX FS R180 S}
set macro_names {}
dict for {name component} [dict get $placed components] {
  if {[string match BLOCK* $class([lindex $component 0])]} {
    lappend macro_names $name
  }
}
# Plan: instance pattern, master, index (or -1 for an exact name) and orientation
set plan {}
if {[info exists columns]} {
  foreach column $columns {
    lassign $column kind group arrangement
    if {$kind eq "macros"} {
      lassign [dict get $macro_groups $group] master pattern count
      foreach {index orient} $arrangement {
        lappend plan [list $pattern $master $index $orient]
      }
    }
  }
}
if {[info exists partitions]} {
  foreach {name placement} $partitions {
    lappend plan [list $name srs_part -1 [lindex $placement 2]]
  }
  lassign $reference_macros master pattern count
  for {set index 0} {$index < $count} {incr index} {
    lappend plan [list $pattern $master $index $reference_orient]
  }
}
set wrong {}
set planned 0
foreach item $plan {
  lassign $item pattern master index orient
  set found ""
  foreach name $macro_names {
    if {[lindex [dict get $placed components $name] 0] ne $master || ![string match $pattern $name]} {
      continue
    }
    if {$index < 0 || ([regexp {\[(\d+)\\?\][^\[]*$} $name -> number] && $number == $index)} {
      set found $name
    }
  }
  incr planned
  if {$found eq ""} {
    lappend wrong "$pattern $index missing"
  } elseif {[lindex [dict get $placed components $found] 1 2] ne [dict get $orientation_names $orient]} {
    lappend wrong "$found [lindex [dict get $placed components $found] 1 2], planned $orient"
  }
}
verdict orientation [expr {[llength $wrong] == 0 && $planned == [llength $macro_names]}] \
  [expr {[llength $wrong] ? [join $wrong "; "] : "$planned macros as planned, [llength $macro_names] placed"}]

# A keep-out round every macro: its own blockage over macro and halo, and no row there
lassign [dict get $placed die] die_x1 die_y1 die_x2 die_y2
set bare {}
foreach name $macro_names {
  lassign [dict get $placed components $name] master place
  set halo [expr {round(($master eq "srs_part" ? $block_halo : $macro_halo) * $units)}]
  if {$place eq ""} {
    lappend bare "$name unplaced"
    continue
  }
  lassign $place x y orient
  lassign $size($master) width height
  if {$orient in {E W FE FW}} {
    lassign [list $width $height] height width
  }
  set need [list [expr {max($die_x1, $x - $halo)}] [expr {max($die_y1, $y - $halo)}] \
    [expr {min($die_x2, $x + round($width * $units) + $halo)}] [expr {min($die_y2, $y + round($height * $units) + $halo)}]]
  set covered 0
  foreach blockage [dict get $placed blockages] {
    lassign $blockage owner bx1 by1 bx2 by2
    if {$owner eq $name && $bx1 <= [lindex $need 0] + 1 && $by1 <= [lindex $need 1] + 1
        && $bx2 >= [lindex $need 2] - 1 && $by2 >= [lindex $need 3] - 1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend bare "$name has no blockage over its halo"
  }
  foreach row [dict get $placed rows] {
    lassign $row rx1 ry1 rx2 ry2
    if {$rx1 < [lindex $need 2] - 1 && $rx2 > [lindex $need 0] + 1 && $ry1 < [lindex $need 3] - 1 && $ry2 > [lindex $need 1] + 1} {
      lappend bare "$name has a row in its halo"
      break
    }
  }
}
verdict keepout [expr {[llength $bare] == 0}] \
  [expr {[llength $bare] ? [join $bare "; "] : "[llength $macro_names] macros and blocks each with its keep-out"}]

# Every signal port on its planned edge and layers: the partition has one
# edge for all, the top the north edge for the samples and the south for the rest
proc planned_edge {port} {
  global pin_edge north_pins
  if {[info exists pin_edge]} {
    return $pin_edge
  }
  foreach pattern $north_pins {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
      return north
    }
  }
  return south
}

set astray {}
set signal_pins 0
dict for {name pin} [dict get $placed pins] {
  lassign $pin special shapes place
  if {$special} {
    continue
  }
  incr signal_pins
  if {$place eq "" || [llength $shapes] == 0} {
    lappend astray "$name unplaced"
    continue
  }
  lassign $place px py
  set edge [planned_edge $name]
  foreach shape $shapes {
    lassign $shape layer sx1 sy1 sx2 sy2
    switch $edge {
      west {
        set on_edge [expr {$px + $sx1 <= $die_x1}]
      }
      east {
        set on_edge [expr {$px + $sx2 >= $die_x2}]
      }
      north {
        set on_edge [expr {$py + $sy2 >= $die_y2}]
      }
      south {
        set on_edge [expr {$py + $sy1 <= $die_y1}]
      }
      default {
        cannot_run "no edge called $edge"
      }
    }
    if {!$on_edge} {
      lappend astray "$name off the $edge edge"
    }
    if {$layer ni $pin_layers} {
      lappend astray "$name on $layer"
    }
  }
}
verdict pins [expr {[llength $astray] == 0 && $signal_pins > 0}] \
  [expr {[llength $astray] ? [join [lrange $astray 0 9] "; "] : "$signal_pins ports on their planned edges on [join $pin_layers { and }]"}]

# Scan chains: no longer than the limit, one for each scan input, and made
# only of this layout's own flops
if {[catch {
  set file [open $chain_map]
  set lines [split [string trim [read $file]] "\n"]
  close $file
} message]} {
  cannot_run $message
}
if {[lindex $lines 0] ne "chain\torder\tflop"} {
  cannot_run "$chain_map has no chain, order and flop columns"
}
set chains {}
set problems {}
foreach line [lrange $lines 1 end] {
  set fields [split $line "\t"]
  if {[llength $fields] != 3 || ![string is integer -strict [lindex $fields 0]] || ![string is integer -strict [lindex $fields 1]]} {
    cannot_run "$chain_map: cannot read '$line'"
  }
  lassign $fields chain order flop
  if {[dict exists $chains $chain] && [llength [dict get $chains $chain]] != $order} {
    lappend problems "chain $chain skips to order $order"
  }
  dict lappend chains $chain $flop
  if {![dict exists $placed components $flop]} {
    lappend problems "$flop of chain $chain is not in this layout"
  } else {
    set place [lindex [dict get $placed components $flop] 1]
    if {$place eq "" || [lindex $place 0] < $die_x1 || [lindex $place 0] >= $die_x2
        || [lindex $place 1] < $die_y1 || [lindex $place 1] >= $die_y2} {
      lappend problems "$flop of chain $chain lies outside the die"
    }
  }
}
set scan_inputs [expr {[llength [lsearch -all -regexp [dict keys [dict get $placed pins]] {^scan_in\[\d+\]$}]] - [dict size [dict get $start passed]]}]
set longest 0
set stitched {}
dict for {chain flops} $chains {
  set longest [expr {max($longest, [llength $flops])}]
  foreach flop $flops {
    dict incr stitched $flop
  }
}
dict for {name component} [dict get $placed components] {
  if {[string match SDFH* [lindex $component 0]] && ![dict exists $stitched $name]} {
    lappend problems "$name is in no chain"
  }
}
dict for {flop times} $stitched {
  if {$times > 1} {
    lappend problems "$flop is in $times chains"
  }
}
if {$longest > $scan_max_chain} {
  lappend problems "a chain of $longest flops, over $scan_max_chain"
}
if {[dict size $chains] != $scan_inputs} {
  lappend problems "[dict size $chains] chains for $scan_inputs scan inputs of this level"
}
verdict scan [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "[dict size $chains] chains of at most $longest flops, all inside the die"}]

# Routing layers from M1 up to the specification's top layer
set highest_allowed [layer_level $top_layer]
set bad {}
lassign $route_layers lowest highest
if {[layer_level $lowest] < 1 || [layer_level $highest] != $highest_allowed} {
  lappend bad "the flow routes $lowest to $highest"
}
dict for {layer used} [dict get $placed wires] {
  if {[layer_level $layer] > $highest_allowed} {
    lappend bad "signal wire on $layer"
  }
}
dict for {layer used} [dict get $placed special] {
  if {[layer_level $layer] > [layer_level $top_supply_layer]} {
    lappend bad "supply wire on $layer"
  }
}
dict for {name pin} [dict get $placed pins] {
  foreach shape [lindex $pin 1] {
    if {[layer_level [lindex $shape 0]] > ([lindex $pin 0] ? [layer_level $top_supply_layer] : $highest_allowed)} {
      lappend bad "pin $name on [lindex $shape 0]"
    }
  }
}
verdict layers [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join [lsort -unique $bad] "; "] : "routing on $lowest to $highest, no signal above $top_layer and no supply above $top_supply_layer"}]

puts "$passes passed, $failures failed"
exit [expr {$failures > 0}]
