{
  "top": "sarnen_cpr",
  "files": [
    "rtl/cpr_pkg.sv",
    "rtl/cpr_advance_control.sv",
    "rtl/cpr_booth_rows.sv",
    "rtl/cpr_clock_gate.sv",
    "rtl/cpr_clock_mux.sv",
    "rtl/cpr_combiner.sv",
    "build/metal_fix/src/rtl/cpr_config.sv",
    "rtl/cpr_decision_history.sv",
    "rtl/cpr_deskew_lane.sv",
    "rtl/cpr_gain_loop.sv",
    "rtl/cpr_jones_product.sv",
    "rtl/cpr_output_derotator.sv",
    "rtl/cpr_output_fifo.sv",
    "rtl/cpr_reset_sync.sv",
    "rtl/cpr_skid_buffer.sv",
    "rtl/cpr_slicer.sv",
    "rtl/cpr_sram_128x64.sv",
    "rtl/cpr_subcarrier.sv",
    "rtl/cpr_tentative_derotator.sv",
    "rtl/cpr_valid_line.sv",
    "rtl/cpr_window_sums.sv",
    "rtl/cpr_word_delay.sv",
    "build/metal_fix/src/eco/snapshot/rtl/cpr_revision.sv",
    "build/metal_fix/src/eco/snapshot/rtl/cpr_snapshot.sv",
    "build/metal_fix/src/rtl/sarnen_cpr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sarnen_cpr_tb",
    "files": [
      "build/metal_fix/src/tb/cpr_stimulus.sv",
      "build/metal_fix/src/tb/cpr_reference.sv",
      "build/metal_fix/src/tb/cpr_checker.sv",
      "build/metal_fix/src/tb/sarnen_cpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=skew",
      "+test=config",
      "+test=restart",
      "+test=reset",
      "+test=acquire",
      "+test=vectors",
      "+test=restart +seed=4",
      "+test=reset_settings",
      "+test=restart_copy",
      "+test=restart_copy_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/metal_fix/src/model/sarnen_cpr.py",
  "macros": [
    "fakeregfile_128x64",
    "cpr_subcarrier"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sarnen_cpr.mk",
    "sdc": [
      "flow/constraints/sarnen_cpr.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
