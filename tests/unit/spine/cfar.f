rtl/srs_pkg.sv
tb/cells/ICGx2_ASAP7_75t_R.sv
rtl/srs_clock_gate.sv
rtl/srs_delay_line.sv
rtl/srs_cfar.sv
tests/unit/spine/cfar_golden_pkg.sv
tests/unit/spine/tb_cfar.sv
