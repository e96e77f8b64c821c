rtl/srs_pkg.sv
rtl/srs_fft_pkg.sv
tb/macros/srs_fault_pkg.sv
tb/macros/fakeram_256x128.sv
tb/macros/fakeregfile_128x64.sv
tb/cells/ICGx2_ASAP7_75t_R.sv
rtl/srs_clock_gate.sv
rtl/srs_sram_256x128.sv
rtl/srs_rf_128x64.sv
rtl/srs_mbist_ctrl.sv
rtl/srs_part_ctrl.sv
rtl/srs_ring_writer.sv
rtl/srs_part_ring.sv
rtl/srs_window.sv
rtl/srs_part_power.sv
rtl/srs_accum.sv
rtl/srs_twiddle_rom.sv
rtl/srs_cmul.sv
rtl/srs_fft_bfly.sv
rtl/srs_fft_exponent.sv
rtl/srs_fft_seq.sv
rtl/srs_fft_store.sv
rtl/srs_fft.sv
rtl/srs_part.sv
tests/mutants/part/tb_readout_reset.sv
