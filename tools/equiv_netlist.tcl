# Netlists of a layout stage

read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# Leave out taps, fillers and decaps, which hold no logic
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
puts "equivalence netlist: [$block getName] without [join $physical {, }]"
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)

# Drop the scan outputs for a copy. The RTL drives them with zero and the
# stitched chains end on them, so the reference leaves them out as well.
set scan_outputs 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr scan_outputs
  }
}
if {$scan_outputs == 0} {
  error "equivalence netlist: [$block getName] has no scan outputs"
}
puts "equivalence netlist: $scan_outputs scan outputs left out of the copy"
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST_NO_SCAN)
