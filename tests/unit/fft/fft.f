rtl/srs_pkg.sv
rtl/srs_fft_pkg.sv
tb/macros/srs_fault_pkg.sv
tb/macros/fakeregfile_128x64.sv
tb/cells/ICGx2_ASAP7_75t_R.sv
rtl/srs_clock_gate.sv
rtl/srs_rf_128x64.sv
rtl/srs_twiddle_rom.sv
rtl/srs_cmul.sv
rtl/srs_fft_bfly.sv
rtl/srs_fft_exponent.sv
rtl/srs_fft_seq.sv
rtl/srs_fft_store.sv
rtl/srs_fft.sv
tests/unit/fft/tb_fft.sv
