rtl/srs_pkg.sv
tb/macros/srs_fault_pkg.sv
tb/macros/fakeram_256x128.sv
tb/cells/ICGx2_ASAP7_75t_R.sv
rtl/srs_clock_gate.sv
rtl/srs_sram_256x128.sv
rtl/srs_part_ctrl.sv
rtl/srs_part_power.sv
rtl/srs_accum.sv
tests/mutants/top/tb_readout.sv
