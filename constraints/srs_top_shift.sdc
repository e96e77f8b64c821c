# Top constraints, scan shift

set clk_period 10000
set ring_period 10000
set sample_budget 4000
set report_budget 4000
set ring_budget 4000
set scan_budget 4000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source constraints/srs_derates.sdc

# Shift with every clock gate held open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source constraints/srs_top_ports.sdc

# Test controls and the core reset
set test_inputs [get_ports {test_mode mbist_mode scan_en rst_n}]
set_input_delay {*}$core_edge -max 4000 $test_inputs
set_input_delay {*}$core_edge -min 0 $test_inputs

source constraints/srs_top_crossings.sdc
