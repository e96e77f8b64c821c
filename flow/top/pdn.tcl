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

# Join the reference macros' M4 rails to the M5 straps over them
define_pdn_grid -name references -voltage_domains CORE -macro -cells fakeram_256x128 -halo $macro_halo
add_pdn_connect -grid references -layers {M4 M5}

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

# Write the bump feed points: a checkerboard on the M9 strap of each net
# under every bump, centred on the die
lassign [list [expr {[[$block getDieArea] dx] / 1000.0}] [expr {[[$block getDieArea] dy] / 1000.0}]] die_width die_height
set columns [expr {int($die_width / $bump_pitch)}]
set rows [expr {int($die_height / $bump_pitch)}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set m9 [[ord::get_db_tech] findLayer M9]
set bumps [open $build_dir/bumps.tsv w]
puts $bumps "net\tlayer\tx\ty"
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $bump_pitch}]
    set y [expr {$y0 + $row * $bump_pitch}]

    # Take the nearest M9 strap of the bump's net
    set best ""
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $m9} {
          set centre [expr {([$box xMin] + [$box xMax]) / 2000.0}]
          if {$best eq "" || abs($centre - $x) < abs($best - $x)} {
            set best $centre
          }
        }
      }
    }
    if {$best eq "" || abs($best - $x) > $bump_pitch / 4} {
      error "pdn: no $net strap on M9 under the bump at $x $y"
    }
    puts $bumps [format "%s\tM9\t%.3f\t%.3f" $net $best $y]
  }
}
close $bumps

check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

write_db $build_dir/3_pdn.odb
write_def $build_dir/3_pdn.def
