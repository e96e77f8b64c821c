# Partition port budgets

# Set the loads before the budgets, so the budgets are timed with them
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Spine output registers to partition inputs. The scan inputs keep this
# budget in every mode: a false path would leave the first flop of each
# chain an unconstrained endpoint.
set spine_inputs [get_ports {rst_n smp_* cmd_* ref_* bist_start scan_in*}]
set_input_delay {*}$outside -max [expr {$data_share * $clk_period}] $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# Root clock gate enable, launched beside the clock pin
set_input_delay {*}$outside -max [expr {$enable_share * $clk_period}] [get_ports cg_en]
set_input_delay {*}$outside -min 0 [get_ports cg_en]

# Partition outputs to spine input registers
set spine_outputs [get_ports {prof_* bist_done bist_fail*}]
set_output_delay {*}$outside -max [expr {$data_share * $clk_period}] $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
