rtl/srs_pkg.sv
rtl/srs_sync2.sv
rtl/srs_reset_sync.sv
rtl/srs_ring_node.sv
rtl/srs_regs.sv
tests/unit/spine/tb_ring.sv
