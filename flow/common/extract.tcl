# Parasitics of a final layout

# Extract the final DEF as sign-off does, so that the views and the project's
# checks read the wires that sign-off times. The layout tool's own extraction
# gave 7% more capacitance than this one on the same rules (run R5), and its
# setup slack came out 4 to 5 ps worse than sign-off's on the worst ends.
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give each cut layer the kit's resistance in ohms, which LEF and DEF do not
# carry; V9, for which the kit gives none, takes V8's
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)

# Record the layout that the parasitics belong to
set digest [lindex [exec sha256sum $::env(EXTRACT_DEF)] 0]
set record [open $::env(EXTRACT_SPEF).def.sha256 w]
puts $record "$digest  $::env(EXTRACT_DEF)"
close $record
puts "extract: [file tail $::env(EXTRACT_SPEF)] from [file tail $::env(EXTRACT_DEF)] $digest"
