# Partition constraints, scan shift

set clk_period 10000
set data_share 0.40
set enable_share 0.40

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source constraints/srs_derates.sdc

# Shift with every clock gate held open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source constraints/srs_part_ports.sdc

# Scan chains and test controls
set test_inputs [get_ports {scan_en test_mode mbist_mode}]
set_input_delay {*}$outside -max [expr {$data_share * $clk_period}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max [expr {$data_share * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
