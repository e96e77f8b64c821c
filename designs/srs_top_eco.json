{
  "top": "srs_top",
  "files": [
    "build/eco/src/rtl/srs_pkg.sv",
    "build/eco/src/rtl/srs_fft_pkg.sv",
    "build/eco/src/rtl/srs_clock_gate.sv",
    "build/eco/src/rtl/srs_sram_256x128.sv",
    "build/eco/src/rtl/srs_rf_128x64.sv",
    "build/eco/src/rtl/srs_mbist_ctrl.sv",
    "build/eco/src/rtl/srs_cmul.sv",
    "build/eco/src/rtl/srs_twiddle_rom.sv",
    "build/eco/src/rtl/srs_fft_exponent.sv",
    "build/eco/src/rtl/srs_fft_bfly.sv",
    "build/eco/src/rtl/srs_fft_seq.sv",
    "build/eco/src/rtl/srs_fft_store.sv",
    "build/eco/src/rtl/srs_fft.sv",
    "build/eco/src/rtl/srs_ring_writer.sv",
    "build/eco/src/rtl/srs_part_ring.sv",
    "build/eco/src/rtl/srs_window.sv",
    "build/eco/src/rtl/srs_part_power.sv",
    "build/eco/src/rtl/srs_accum.sv",
    "build/eco/src/rtl/srs_part_ctrl.sv",
    "build/eco/src/rtl/srs_part.sv",
    "build/eco/src/rtl/srs_sync2.sv",
    "build/eco/src/rtl/srs_reset_sync.sv",
    "build/eco/src/rtl/srs_delay_line.sv",
    "build/eco/src/rtl/srs_bist_seq.sv",
    "build/eco/src/rtl/srs_sample_in.sv",
    "build/eco/src/rtl/srs_sched.sv",
    "build/eco/src/rtl/srs_gate_enable.sv",
    "build/eco/src/rtl/srs_ref_store.sv",
    "build/eco/src/rtl/srs_prof_sum.sv",
    "build/eco/src/rtl/srs_cfar.sv",
    "build/eco/src/rtl/srs_resolve.sv",
    "build/eco/src/rtl/srs_report.sv",
    "build/eco/src/rtl/srs_regs.sv",
    "build/eco/src/rtl/srs_ring_node.sv",
    "build/eco/src/rtl/srs_spine.sv",
    "build/eco/src/rtl/srs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.8138
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srs_tb",
    "files": [
      "build/eco/src/tb/macros/srs_fault_pkg.sv",
      "build/eco/src/tb/srs_tb_pkg.sv",
      "build/eco/src/tb/srs_tb_ring.sv",
      "build/eco/src/tb/srs_tb_source.sv",
      "build/eco/src/tb/srs_tb_monitor.sv",
      "build/eco/src/tb/srs_tb_pending.sv",
      "build/eco/src/tb/srs_tb_faults.sv",
      "build/eco/src/tb/srs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=mbist,revision +seed=2",
      "+test=image +seed=3",
      "+test=long_prefix +seed=4",
      "+test=reference_write +seed=5",
      "+test=resets,report_held_resets +seed=6",
      "+test=reset_cdc +seed=7",
      "+test=settings +seed=8",
      "+test=backpressure,report_held +seed=9",
      "+test=late +seed=10",
      "+test=comb +seed=11",
      "+test=commit_open,commit_open_bist,held_requests,held_resets,lock_end,reset_overlap +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/srs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "srs_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/srs_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
