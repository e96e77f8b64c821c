rtl/srs_pkg.sv
rtl/srs_fft_pkg.sv
tb/macros/srs_fault_pkg.sv
tb/macros/fakeregfile_128x64.sv
tb/cells/ICGx2_ASAP7_75t_R.sv
rtl/srs_clock_gate.sv
rtl/srs_rf_128x64.sv
rtl/srs_fft_store.sv
tests/mutants/top/tb_store_clocks.sv
