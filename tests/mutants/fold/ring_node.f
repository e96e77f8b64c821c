rtl/srs_pkg.sv
rtl/srs_sync2.sv
rtl/srs_ring_node.sv
tests/mutants/fold/ring_node_clk.sv
