rtl/srs_pkg.sv
tb/macros/srs_fault_pkg.sv
tb/macros/fakeram_256x128.sv
tb/macros/fakeregfile_128x64.sv
tb/cells/ICGx2_ASAP7_75t_R.sv
rtl/srs_clock_gate.sv
rtl/srs_fft_pkg.sv
rtl/srs_sram_256x128.sv
rtl/srs_part_ctrl.sv
rtl/srs_ring_writer.sv
rtl/srs_part_ring.sv
rtl/srs_window.sv
tests/unit/part/tb_ring_window.sv
