{
  "top": "cpr_subcarrier",
  "files": [
    "rtl/cpr_pkg.sv",
    "rtl/cpr_clock_gate.sv",
    "rtl/cpr_decision_history.sv",
    "rtl/cpr_jones_product.sv",
    "rtl/cpr_output_derotator.sv",
    "rtl/cpr_output_fifo.sv",
    "rtl/cpr_slicer.sv",
    "rtl/cpr_sram_128x64.sv",
    "rtl/cpr_subcarrier.sv",
    "rtl/cpr_tentative_derotator.sv",
    "rtl/cpr_valid_line.sv",
    "rtl/cpr_window_sums.sv",
    "rtl/cpr_word_delay.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "sarnen_cpr_tb",
    "files": [
      "rtl/cpr_pkg.sv",
      "rtl/cpr_advance_control.sv",
      "rtl/cpr_booth_rows.sv",
      "rtl/cpr_clock_mux.sv",
      "rtl/cpr_combiner.sv",
      "rtl/cpr_config.sv",
      "rtl/cpr_deskew_lane.sv",
      "rtl/cpr_gain_loop.sv",
      "rtl/cpr_reset_sync.sv",
      "rtl/cpr_skid_buffer.sv",
      "rtl/sarnen_cpr.sv",
      "tb/cpr_stimulus.sv",
      "tb/cpr_reference.sv",
      "tb/cpr_checker.sv",
      "tb/sarnen_cpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_sc0",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=skew",
      "+test=config",
      "+test=restart",
      "+test=reset",
      "+test=acquire",
      "+test=vectors",
      "+test=backpressure +seed=2",
      "+test=reset +seed=3",
      "+test=restart +seed=4",
      "+test=reset_settings"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sarnen_cpr.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cpr_subcarrier.mk",
    "sdc": [
      "flow/constraints/cpr_subcarrier.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
