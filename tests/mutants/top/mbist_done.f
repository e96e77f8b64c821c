rtl/srs_pkg.sv
rtl/srs_mbist_ctrl.sv
tests/mutants/top/tb_mbist_done.sv
