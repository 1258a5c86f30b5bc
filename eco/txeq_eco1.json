{
  "top": "txeq",
  "files": [
    "build/txeq_eco1/src/rtl/txeq_booth_decode.sv",
    "build/txeq_eco1/src/rtl/txeq_booth_encode.sv",
    "build/txeq_eco1/src/rtl/txeq_cdc_handshake.sv",
    "build/txeq_eco1/src/rtl/txeq_cdc_sync.sv",
    "build/txeq_eco1/src/rtl/txeq_clock_gate.sv",
    "build/txeq_eco1/src/rtl/txeq_clock_mux.sv",
    "build/txeq_eco1/src/rtl/txeq_compressor_32.sv",
    "build/txeq_eco1/src/rtl/txeq_compressor_42.sv",
    "build/txeq_eco1/src/rtl/txeq_equalizer.sv",
    "build/txeq_eco1/src/rtl/txeq_equalizer_lane.sv",
    "build/txeq_eco1/src/rtl/txeq_fb_capture.sv",
    "build/txeq_eco1/src/rtl/txeq_fb_ctrl.sv",
    "build/txeq_eco1/src/rtl/txeq_formatter.sv",
    "build/txeq_eco1/src/rtl/txeq_input.sv",
    "build/txeq_eco1/src/rtl/txeq_lms.sv",
    "build/txeq_eco1/src/rtl/txeq_multiples.sv",
    "build/txeq_eco1/src/rtl/txeq_occ.sv",
    "build/txeq_eco1/src/rtl/txeq_partial_product.sv",
    "build/txeq_eco1/src/rtl/txeq_prefilter.sv",
    "build/txeq_eco1/src/rtl/txeq_ram_128x64.sv",
    "build/txeq_eco1/src/rtl/txeq_ref_capture.sv",
    "build/txeq_eco1/src/rtl/txeq_regfile_128x64.sv",
    "build/txeq_eco1/src/rtl/txeq_regs.sv",
    "build/txeq_eco1/src/rtl/txeq_reset_sync.sv",
    "build/txeq_eco1/src/rtl/txeq_taps.sv",
    "build/txeq_eco1/src/rtl/txeq_tx_config.sv",
    "build/txeq_eco1/src/rtl/txeq.sv"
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
      "build/txeq_eco1/src/model/txeq_model.sv",
      "build/txeq_eco1/src/tb/txeq_ahb_monitor.sv",
      "build/txeq_eco1/src/tb/txeq_tb.sv"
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
      "+test=resets +reset=all",
      "+test=coding"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/txeq_eco1/src/model/txeq_model.sv",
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
