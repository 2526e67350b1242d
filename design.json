{
  "top": "fri_engine",
  "files": [
    "rtl/reset_pipe.sv",
    "rtl/sync_2ff.sv",
    "rtl/clk_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/gf128_mul.sv",
    "rtl/fold_datapath.sv",
    "rtl/twiddle_gen.sv",
    "rtl/pair_sched.sv",
    "rtl/codeword_buf.sv",
    "rtl/basis_mem.sv",
    "rtl/lane_ctrl.sv",
    "rtl/fri_lane.sv",
    "rtl/exchange_xbar.sv",
    "rtl/ingress.sv",
    "rtl/egress.sv",
    "rtl/round_seq.sv",
    "rtl/chal_fifo.sv",
    "rtl/axil_regs.sv",
    "rtl/hash_pipe.sv",
    "rtl/fri_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "clk_axi", "period_ns": 1.818, "target_ns": 1.818},
    {"port": "clk_fabric", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_axi_n", "active": "low", "sync": true},
    {"port": "rst_fabric_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "fri_engine_tb",
    "files": ["tb/fri_ref_pkg.sv", "tb/fri_engine_tb.sv"],
    "inc": [],
    "data": ["tb/vectors"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=passes",
      "+test=jobs",
      "+test=illegal",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=axi_reset",
      "+test=core_reset_error",
      "+test=start_held_reset",
      "+test=min_resets",
      "+test=backpressure",
      "+test=axi_traffic"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fri_model.py",
  "macros": ["fakeram_256x64", "fri_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/fri_engine/config.mk", "sdc": ["constraints/fri_engine/func.sdc"]},
  "goal": {"figure": "round_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
