# Top port budgets

# Set the loads before the budgets, so the budgets are timed with them
set_load 4 [all_outputs]
set_load 10 [get_ports rpt_*]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Samples from the channelizer
set sample_inputs [get_ports {smp_tdata* smp_tvalid smp_tuser*}]
set_input_delay {*}$core_edge -max $sample_budget $sample_inputs
set_input_delay {*}$core_edge -min 0 $sample_inputs
set_output_delay {*}$core_edge -max $sample_budget [get_ports smp_tready]
set_output_delay {*}$core_edge -min 0 [get_ports smp_tready]

# Reports to the positioning processor
set_input_delay {*}$core_edge -max $report_budget [get_ports rpt_tready]
set_input_delay {*}$core_edge -min 0 [get_ports rpt_tready]
set report_outputs [get_ports {rpt_tdata* rpt_tvalid rpt_tlast}]
set_output_delay {*}$core_edge -max $report_budget $report_outputs
set_output_delay {*}$core_edge -min 0 $report_outputs

# Register ring
set ring_inputs [get_ports {ring_in* ring_rst_n}]
set_input_delay {*}$ring_edge -max $ring_budget $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max $ring_budget [get_ports ring_out*]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out*]

# Scan chains: the last two are the ring node's, on ring_clk, as
# RING_SCAN_CHAINS of the project package gives, and the others are on clk
set ring_chains 2
set first_ring_chain [expr {[llength [get_ports scan_in*]] - $ring_chains}]
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  if {$chain < $first_ring_chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  } else {
    lappend ring_scan_in "scan_in\[$chain\]"
    lappend ring_scan_out "scan_out\[$chain\]"
  }
}
set_input_delay {*}$core_edge -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_edge -max $ring_budget [get_ports $ring_scan_in]
set_input_delay {*}$ring_edge -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$ring_edge -max $ring_budget [get_ports $ring_scan_out]
set_output_delay {*}$ring_edge -min 0 [get_ports $ring_scan_out]
