{
  "top": "koror_tsm",
  "files": [
    "build/revb/src/rtl/tsm_clock_gate.sv",
    "build/revb/src/rtl/tsm_reset_sync.sv",
    "build/revb/src/rtl/tsm_sram.sv",
    "build/revb/src/rtl/tsm_state_store.sv",
    "build/revb/src/rtl/tsm_gap_est.sv",
    "build/revb/src/rtl/tsm_gap_arb.sv",
    "build/revb/src/rtl/tsm_track_fe.sv",
    "build/revb/src/rtl/tsm_deskew.sv",
    "build/revb/src/rtl/tsm_buf_slice.sv",
    "build/revb/src/rtl/tsm_merge.sv",
    "build/revb/src/rtl/tsm_axil_regs.sv",
    "build/revb/src/rtl/koror_tsm.sv"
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
    "files": ["build/revb/src/tb/koror_tsm_tb.sv"],
    "inc": [],
    "data": ["build/revb/src/tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=r1_tail_head,saturated_timer",
      "+test=r2_backpressure,late_track,legacy_late_track",
      "+test=r3_ready,legacy_axi_reset,legacy_saturated_timer",
      "+test=resets,legacy_core_reset",
      "+test=r12_rotation,legacy_resync",
      "+test=overflow,queued_resync,deskew,successive_stalls,emptying_resync",
      "+test=resync_all,repeated_dropout,legacy_repeated_dropout",
      "+test=erasure_neighbours,legacy_format",
      "+test=slow_tape,late_return,legacy_late_return",
      "+test=registers,legacy_successive_stalls",
      "+test=legacy_workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/revb/src/model/tsm_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": ["constraints/koror_tsm.func.sdc"]
  },
  "goal": {"figure": "bench_merge_words_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
