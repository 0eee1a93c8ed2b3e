{
  "top": "d2d_llr",
  "files": [
    "rtl/llr_sync.sv",
    "rtl/llr_reset_sync.sv",
    "rtl/llr_clock_gate.sv",
    "rtl/llr_sram_256x128.sv",
    "rtl/llr_sram_64x256.sv",
    "rtl/llr_sram_128x64.sv",
    "rtl/llr_apb_front.sv",
    "rtl/llr_regs.sv",
    "rtl/llr_loss_handler.sv",
    "rtl/llr_retry_buffer.sv",
    "rtl/llr_tx_path.sv",
    "rtl/llr_steer.sv",
    "rtl/llr_rx_buffer.sv",
    "rtl/llr_outstanding.sv",
    "rtl/llr_mesh_rx_out.sv",
    "rtl/llr_link.sv",
    "rtl/d2d_llr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.888889, "target_ns": 0.888889},
    {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "d2d_llr_tb",
    "files": ["tb/llr_ref_model.sv", "tb/d2d_llr_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=replay",
      "+test=repair",
      "+test=poison",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=full",
      "+test=registers",
      "+test=random +seed=1",
      "+test=drain_credits",
      "+test=rx_partial_flits",
      "+test=far_init"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/llr_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput_gbyte_s", "claimed": 72.0},
  "lineage": {"kind": "own", "documents": []}
}
