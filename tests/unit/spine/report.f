rtl/srs_pkg.sv
rtl/srs_report.sv
tests/unit/spine/tb_report.sv
