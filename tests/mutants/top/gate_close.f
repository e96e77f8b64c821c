rtl/srs_pkg.sv
tb/cells/ICGx2_ASAP7_75t_R.sv
rtl/srs_clock_gate.sv
rtl/srs_gate_enable.sv
tests/mutants/top/tb_gate_close.sv
