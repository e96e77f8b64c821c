--timescale 1ns/1ps
rtl/srs_pkg.sv
rtl/srs_report.sv
tests/mutants/fold/tb_held.sv
