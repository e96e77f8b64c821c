rtl/srs_pkg.sv
tb/cells/ICGx2_ASAP7_75t_R.sv
rtl/srs_clock_gate.sv
rtl/srs_bist_seq.sv
tests/mutants/top/tb_bist_launch.sv
