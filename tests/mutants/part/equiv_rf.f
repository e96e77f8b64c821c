rtl/srs_pkg.sv
tb/macros/srs_fault_pkg.sv
tb/macros/fakeregfile_128x64.sv
rtl/srs_clock_gate.sv
rtl/srs_rf_128x64.sv
