# Partition constraints, functional mode

set clk_period 813.8
set data_share 0.45
set enable_share 0.30

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source constraints/srs_derates.sdc

# Hold the test controls for operation. test_mode low forces every scan
# output low, so the scan outputs are left untimed without an exception.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source constraints/srs_part_ports.sdc
