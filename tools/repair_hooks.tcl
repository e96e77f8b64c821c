# Repair hooks of the layout tool

# Repair setup and hold on extracted wires after detailed routing, then route
# and extract the changes again, undoing a round that makes timing worse
proc repair_routed {setup_margin hold_margin extraction_rules drc_report} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args "-ext_model_file $extraction_rules" \
    -hold_args "-hold_missed_only -setup_margin $setup_margin" \
    -route_args "-output_drc $drc_report"
}

# Repair hold up to the margin at the ends that miss it, and pad no end that
# meets it already, which the tool otherwise does for coupling and variation
# that sign-off does not count. The setup margin keeps a hold cell off a net
# whose setup paths would fall below it; without one, hold cells at a shared
# driver took setup slack down to a few ps at the 813.8 ps clock.
proc repair_hold {hold_margin setup_margin} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only
}

# Keep the repairs to what timing and the limits ask: no cures of nets that
# switching neighbours may throw, which no limit of the specification asks
# for and which took a thousand buffers at the top. The setting is kept in
# the database, so the first stage sets it for all that follow.
proc repair_for_limits_only {} {
  set_signoff_parts -noise_cures 0
}
