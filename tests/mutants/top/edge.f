--timescale 1ns/1ps
rtl/srs_pkg.sv
rtl/srs_fft_pkg.sv
tb/macros/srs_fault_pkg.sv
tb/macros/fakeram_256x128.sv
tb/macros/fakeregfile_128x64.sv
tb/cells/ICGx2_ASAP7_75t_R.sv
-y rtl
+libext+.sv
tb/srs_tb_pkg.sv
tb/srs_tb_ring.sv
tb/srs_tb_source.sv
tb/srs_tb_monitor.sv
tests/mutants/top/tb_edge.sv
