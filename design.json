{
  "top": "txeq",
  "files": [
    "rtl/txeq_booth_decode.sv",
    "rtl/txeq_booth_encode.sv",
    "rtl/txeq_cdc_handshake.sv",
    "rtl/txeq_cdc_sync.sv",
    "rtl/txeq_clock_gate.sv",
    "rtl/txeq_clock_mux.sv",
    "rtl/txeq_compressor_32.sv",
    "rtl/txeq_compressor_42.sv",
    "rtl/txeq_equalizer.sv",
    "rtl/txeq_equalizer_lane.sv",
    "rtl/txeq_fb_capture.sv",
    "rtl/txeq_fb_ctrl.sv",
    "rtl/txeq_formatter.sv",
    "rtl/txeq_input.sv",
    "rtl/txeq_lms.sv",
    "rtl/txeq_multiples.sv",
    "rtl/txeq_occ.sv",
    "rtl/txeq_partial_product.sv",
    "rtl/txeq_prefilter.sv",
    "rtl/txeq_ram_128x64.sv",
    "rtl/txeq_ref_capture.sv",
    "rtl/txeq_regfile_128x64.sv",
    "rtl/txeq_regs.sv",
    "rtl/txeq_reset_sync.sv",
    "rtl/txeq_taps.sv",
    "rtl/txeq_tx_config.sv",
    "rtl/txeq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "tx_clk",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    },
    {
      "port": "fb_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "tx_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "txeq_tb",
    "files": [
      "model/txeq_model.sv",
      "tb/txeq_ahb_monitor.sv",
      "tb/txeq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=profiles",
      "+test=adapt",
      "+test=collisions",
      "+test=capture",
      "+test=registers",
      "+test=scan_capture",
      "+test=resets +reset=tx",
      "+test=resets +reset=fb",
      "+test=resets +reset=h",
      "+test=resets +reset=all"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/txeq_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/txeq/config.mk",
    "sdc": [
      "constraints/txeq_flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Fast multipliers using redundant binary arithmetic (reference thesis)"
    ]
  }
}
