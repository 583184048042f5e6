{
  "top": "maule_trg",
  "files": [
    "rtl/maule_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_256x32.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_reader.sv",
    "rtl/lane_align.sv",
    "rtl/prefilter.sv",
    "rtl/centroid_divider.sv",
    "rtl/ring_buffer.sv",
    "rtl/moment_fit.sv",
    "rtl/delay_sum.sv",
    "rtl/core_ctrl.sv",
    "rtl/ahb_regs.sv",
    "rtl/maule_trg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "rx_clk0",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "rx_clk1",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "rx_clk2",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "rx_clk3",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "maule_trg_tb",
    "files": [
      "tb/maule_trg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=uniform",
      "+test=axes",
      "+test=gradients",
      "+test=thresholds",
      "+test=pedestal",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=apply,status_hold",
      "+test=skew3",
      "+test=skew4",
      "+test=training"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/maule_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/maule_trg/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
