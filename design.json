{
  "top": "klang_tfp",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/link_rx.sv",
    "rtl/raw_ctrl.sv",
    "rtl/frame_seq.sv",
    "rtl/noise_hop.sv",
    "rtl/decode_column.sv",
    "rtl/decode_array.sv",
    "rtl/row_noise.sv",
    "rtl/baseline.sv",
    "rtl/segment.sv",
    "rtl/spi_target.sv",
    "rtl/reg_file.sv",
    "rtl/irq_ctrl.sv",
    "rtl/mbist.sv",
    "rtl/tfp_core.sv",
    "rtl/klang_tfp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "fe_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sck",
      "period_ns": 80.0,
      "target_ns": 80.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "klang_tfp_tb",
    "files": [
      "tb/klang_tfp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=full_load",
      "+test=partial_load",
      "+test=idle",
      "+test=registers",
      "+test=resets",
      "+test=link_errors",
      "+test=segmentation",
      "+test=hop",
      "+test=report_swap",
      "+test=bist",
      "+test=noise",
      "+test=link_recovery"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/klang_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_capture_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
