tb/srs_tb_pkg.sv
tests/unit/spine/tb_rules.sv
