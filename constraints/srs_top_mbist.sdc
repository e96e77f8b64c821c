# Top constraints, memory BIST mode

set clk_period 813.8
set ring_period 10000
set sample_budget 400
set report_budget 480
set ring_budget 4000
set scan_budget 81

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source constraints/srs_derates.sdc

# Put the collars on their BIST side. The scan ports are static here: the
# tester holds the scan inputs, and test_mode low holds the scan outputs low.
# They keep a nominal budget of 81 ps, a tenth of the period rounded down, so
# that every endpoint stays constrained.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports mbist_mode]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source constraints/srs_top_ports.sdc
source constraints/srs_top_crossings.sdc
