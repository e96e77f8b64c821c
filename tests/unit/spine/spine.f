rtl/srs_pkg.sv
tb/macros/srs_fault_pkg.sv
tb/macros/fakeram_256x128.sv
tb/cells/ICGx2_ASAP7_75t_R.sv
rtl/srs_clock_gate.sv
rtl/srs_sync2.sv
rtl/srs_reset_sync.sv
rtl/srs_sram_256x128.sv
rtl/srs_delay_line.sv
rtl/srs_sample_in.sv
rtl/srs_sched.sv
rtl/srs_ref_store.sv
rtl/srs_prof_sum.sv
rtl/srs_cfar.sv
rtl/srs_resolve.sv
rtl/srs_report.sv
rtl/srs_ring_node.sv
rtl/srs_regs.sv
rtl/srs_bist_seq.sv
rtl/srs_gate_enable.sv
rtl/srs_spine.sv
rtl/srs_mbist_ctrl.sv
tests/unit/spine/cfar_golden_pkg.sv
tests/unit/spine/spine_tb_pkg.sv
tests/unit/spine/part_standin.sv
tests/unit/spine/tb_spine.sv
