{
  "top": "koror_tsm",
  "files": [
    "rtl/tsm_clock_gate.sv",
    "rtl/tsm_reset_sync.sv",
    "rtl/tsm_sram.sv",
    "rtl/tsm_state_store.sv",
    "rtl/tsm_gap_est.sv",
    "rtl/tsm_gap_arb.sv",
    "rtl/tsm_track_fe.sv",
    "rtl/tsm_deskew.sv",
    "rtl/tsm_buf_slice.sv",
    "rtl/tsm_merge.sv",
    "rtl/tsm_axil_regs.sv",
    "rtl/koror_tsm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.0, "target_ns": 12.0},
    {"port": "s_axi_aclk", "period_ns": 24.0, "target_ns": 24.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "s_axi_aresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "koror_tsm_tb",
    "files": ["tb/koror_tsm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=r1_tail_head",
      "+test=r2_backpressure,late_track,late_return",
      "+test=r3_ready",
      "+test=resets",
      "+test=r12_rotation",
      "+test=overflow,queued_resync,emptying_resync",
      "+test=deskew,successive_stalls",
      "+test=resync_all,repeated_dropout,saturated_timer",
      "+test=erasure_neighbours",
      "+test=slow_tape",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tsm_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": ["constraints/koror_tsm.func.sdc"]
  },
  "goal": {"figure": "bench_merge_words_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
