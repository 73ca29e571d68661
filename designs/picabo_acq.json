{
  "top": "picabo_acq",
  "files": [
    "rtl/common/sram_1p_512x64.sv",
    "rtl/common/sram_2p_512x32.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/twiddle_rom.sv",
    "rtl/lane/butterfly.sv",
    "rtl/lane/fft_engine.sv",
    "rtl/lane/product_port.sv",
    "rtl/lane/power_unit.sv",
    "rtl/lane/peak_tracker.sv",
    "rtl/lane/code_loader.sv",
    "rtl/lane/lane_ctrl.sv",
    "rtl/lane/search_lane.sv",
    "rtl/top/aes_sbox.sv",
    "rtl/top/aes_round.sv",
    "rtl/top/aes_key_step.sv",
    "rtl/top/code_gen.sv",
    "rtl/top/snapshot_fft.sv",
    "rtl/top/bank_arbiter.sv",
    "rtl/top/read_xbar.sv",
    "rtl/top/capture_writer.sv",
    "rtl/top/cmd_parser.sv",
    "rtl/top/result_writer.sv",
    "rtl/top/acq_sequencer.sv",
    "rtl/top/picabo_acq.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.8125, "target_ns": 7.8125}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "picabo_tb",
    "files": [
      "model/picabo_model_pkg.sv",
      "tb/picabo_tb_pkg.sv",
      "tb/picabo_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=offset",
      "+test=spectrum",
      "+test=dispatch",
      "+test=backpressure",
      "+test=peaks",
      "+test=commands",
      "+test=convoy",
      "+test=reset",
      "+test=recapture",
      "+test=stagger"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/picabo_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "search_lane"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/picabo_acq/setup.tcl", "sdc": ["constraints/picabo_acq/flow.sdc"]},
  "goal": {"figure": "bench_max_search_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
