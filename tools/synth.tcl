# Synthesis script

# Take top, source list, constraints and output folder from the command line,
# then the name and timing view of each hardened block that the top holds
lassign $argv top source_list sdc_file out_dir
set blocks [lrange $argv 4 end]
file mkdir $out_dir

# Read the slow corner, RVT first so that it sets flops and clock buffers, then
# LVT, then the macros, whose Liberty is in ns and must not set the units
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
dict for {block view} $blocks {
  read_liberty $view
}

# Bar DFFHQx4, which has no scan twin, and what the platform bars
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_thread_count 4

# Keep every register of the RTL as written and stored upright, so the
# register-level checks pair the netlist's flops with the source's
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Optimise across module borders, then group the cells back into their
# modules, only to count them by module; the flow takes the flat netlist
set_keep_hierarchy -all -across

# Read the sources in list order
set sources {}
set list_file [open $source_list]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $list_file

# Keep each hardened block a box, which its view times
dict for {block view} $blocks {
  read_rtl -blackbox $block
}
read_rtl -top $top {*}$sources

read_sdc -read_dir /opt/signoff $sdc_file

# Keep the inner stages for the equivalence checker. They leave the netlist
# as it is.
synthesize -stages $out_dir/stages

# Write the netlist and the reports
write_netlist -flat $out_dir/$top.v
write_register_record $out_dir/$top.registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 -as_given > $out_dir/timing.rpt
report_wns -as_given >> $out_dir/timing.rpt
report_tns -as_given >> $out_dir/timing.rpt
report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical.rpt
