# Top power grid

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common/platform.tcl
source $flow_dir/top/partition_views.tcl
read_db $build_dir/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine cells: rails and straps up to M6 as in the partitions, then the mesh
# of M7 to M9 over the whole die
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer strap} [concat $straps $mesh] {
  lassign $strap width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M6}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's default cut arrays break the via spacing rules from M6 up
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join each partition's M6 supply pins to the M7 straps over it
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells srs_part -halo $block_halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Join the reference macros' M4 rails to the M5 straps over them, with the
# kit's single-cut via as in the partition (rule M4.W.3)
define_pdn_grid -name references -voltage_domains CORE -macro -cells fakeram_256x128 -halo $macro_halo
add_pdn_connect -grid references -layers {M4 M5} -fixed_vias VIA45 -max_rows 1 -max_columns 1

pdngen -dont_add_pins

# Stop on any supply pin left off its net
set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "pdn: $unconnected supply pins unconnected"
}

# Write the bump feed points. The bumps stand in a checkerboard on the die,
# and each pad touches every M9 strap of its net that lies wholly under it,
# so each such strap is fed at points along the pad's width.
lassign [list [expr {[[$block getDieArea] dx] / 1000.0}] [expr {[[$block getDieArea] dy] / 1000.0}]] die_width die_height
set columns [expr {int($die_width / $bump_pitch)}]
set rows [expr {int($die_height / $bump_pitch)}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set m9 [[ord::get_db_tech] findLayer M9]
set half [expr {$bump_width / 2}]
foreach net {VDD VSS} {
  set centres($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m9} {
        lappend centres($net) [list [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]]
      }
    }
  }
}

proc straps_under {straps x half} {
  set under {}
  foreach strap $straps {
    lassign $strap low high
    if {$low >= $x - $half && $high <= $x + $half} {
      lappend under [expr {($low + $high) / 2}]
    }
  }
  return [lsort -unique -real $under]
}

# Shift the columns by less than one M9 pitch so that every pad covers as
# many straps of its own net as the pitch allows, whichever net it carries
lassign [dict get $mesh M9] m9_width m9_pitch
set shift 0.0
set best -1
for {set step [expr {-round($m9_pitch * 5)}]} {$step < round($m9_pitch * 5)} {incr step} {
  set trial [expr {$step / 10.0}]
  set fewest 1000
  for {set column 0} {$column < $columns} {incr column} {
    foreach net {VDD VSS} {
      set fewest [expr {min($fewest, [llength [straps_under $centres($net) [expr {$x0 + $trial + $column * $bump_pitch}] $half]])}]
    }
  }
  if {$fewest > $best || ($fewest == $best && abs($trial) < abs($shift))} {
    set best $fewest
    set shift $trial
  }
}
if {$best < 1} {
  error "pdn: some bump covers no M9 strap of its net"
}
set x0 [expr {$x0 + $shift}]

set bumps [open $build_dir/bumps.tsv w]
puts $bumps "net\tlayer\tx\ty"
foreach net {VDD VSS} {
  set points($net) {}
}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $bump_pitch}]
    set y [expr {$y0 + $row * $bump_pitch}]
    foreach strap [straps_under $centres($net) $x $half] {
      for {set along [expr {-$half}]} {$along <= $half} {set along [expr {$along + $bump_feed_step}]} {
        puts $bumps [format "%s\tM9\t%.3f\t%.3f" $net $strap [expr {$y + $along}]]
        lappend points($net) [format {["M9", %.3f, %.3f]} $strap [expr {$y + $along}]]
      }
    }
  }
}
close $bumps

# Write the points as the drop analysis reads them
set sources [open $build_dir/power_sources.toml w]
foreach net {VDD VSS} {
  puts $sources "sources.$net = \[\n  [join $points($net) ",\n  "],\n\]"
}
close $sources
puts [format "pdn: %d bumps, columns moved by %.1f um, %d straps of its net under each pad or more, %d VDD and %d VSS feed points" \
  [expr {$columns * $rows}] $shift $best [llength $points(VDD)] [llength $points(VSS)]]

check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

write_db $build_dir/3_pdn.odb
write_def $build_dir/3_pdn.def
