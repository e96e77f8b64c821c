# Partition constraints for synthesis

# The functional constraints at release 1.5's 904.2 ps. At 813.8 ps synthesis
# mapped 2.6% more cell area for speed, which the outline of release 1.5
# holds only at 54.2% starting utilization (run G1), while the layout's
# repairs closed 813.8 ps from a placed netlist 230 ps short (release 1.6
# plan, Floorplan and placement). Keep the rest as in srs_part_func.sdc.
set clk_period 904.2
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
