rtl/srs_pkg.sv
rtl/srs_delay_line.sv
rtl/srs_cfar.sv
tests/unit/spine/cfar_golden_pkg.sv
tests/unit/spine/tb_cfar.sv
