{
  "top": "cme_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/engine/sram_256x64.sv",
    "rtl/engine/win_store.sv",
    "rtl/engine/win_align.sv",
    "rtl/engine/filter_taps.sv",
    "rtl/engine/interp_tap.sv",
    "rtl/engine/interp_h.sv",
    "rtl/engine/interp_v.sv",
    "rtl/engine/pair_ctrl.sv",
    "rtl/engine/ctx_regs.sv",
    "rtl/engine/src_store.sv",
    "rtl/engine/comp_blend.sv",
    "rtl/engine/satd_4x4.sv",
    "rtl/engine/cost_out.sv",
    "rtl/engine/cme_engine.sv",
    "rtl/top/min_of_three.sv",
    "rtl/top/fill_intake.sv",
    "rtl/top/cand_intake.sv",
    "rtl/top/pair_gen.sv",
    "rtl/top/rank.sv",
    "rtl/top/search_ctrl.sv",
    "rtl/top/dispatch.sv",
    "rtl/top/result_out.sv",
    "rtl/top/ring_node.sv",
    "rtl/top/cdc_config.sv",
    "rtl/top/cdc_status.sv",
    "rtl/top/cme_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cme_top_tb",
    "files": ["tb/top/cme_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases/top"],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=lists",
      "+test=ties",
      "+test=edges",
      "+test=maxcost",
      "+test=config",
      "+test=order",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=reset_status"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cme_model.py",
  "macros": ["fakeram_256x64", "cme_engine"],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": ["constraints/cme_top.func.sdc"]
  },
  "goal": {"figure": "bench_block_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
