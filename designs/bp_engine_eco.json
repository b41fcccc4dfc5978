{
  "top": "bp_engine",
  "files": [
    "build/eco/src/rtl/bp_pkg.sv",
    "build/eco/src/rtl/bp_axi_regs.sv",
    "build/eco/src/rtl/bp_bank_arb.sv",
    "build/eco/src/rtl/bp_clock_gate.sv",
    "build/eco/src/rtl/bp_drain.sv",
    "build/eco/src/rtl/bp_engine.sv",
    "build/eco/src/rtl/bp_engine_counter.sv",
    "build/eco/src/rtl/bp_engine_fifo.sv",
    "build/eco/src/rtl/bp_fetch.sv",
    "build/eco/src/rtl/bp_lane.sv",
    "build/eco/src/rtl/bp_merge.sv",
    "build/eco/src/rtl/bp_req_queue.sv",
    "build/eco/src/rtl/bp_reset_reg.sv",
    "build/eco/src/rtl/bp_row_skid.sv",
    "build/eco/src/rtl/bp_row_writer.sv",
    "build/eco/src/rtl/bp_slice.sv",
    "build/eco/src/rtl/bp_slice_ctrl.sv",
    "build/eco/src/rtl/bp_slot_ctrl.sv",
    "build/eco/src/rtl/bp_sram_2p.sv",
    "build/eco/src/rtl/bp_vox_skid.sv",
    "build/eco/src/rtl/bp_window.sv",
    "build/eco/src/rtl/bp_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.6806,
      "target_ns": 8.6806
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bp_engine_tb",
    "files": [
      "build/eco/src/tb/bp_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=rowshare",
      "+test=scans",
      "+test=malformed",
      "+test=saturate",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both +seed=1",
      "+test=axi +axi_parity=1",
      "+test=reset_both +seed=2 +axi_parity=1",
      "+test=enable +seed=3 +axi_parity=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/bp_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "bp_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bp_engine/config.mk",
    "sdc": [
      "flow/constraints/bp_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
