{
  "top": "cpr_slice",
  "files": [
    "rtl/cpr_sync.sv",
    "rtl/cpr_reset_sync.sv",
    "rtl/cpr_clock_gate.sv",
    "rtl/cpr_sincos.sv",
    "rtl/cpr_rotator.sv",
    "rtl/cpr_sram.sv",
    "rtl/cpr_ring.sv",
    "rtl/cpr_config.sv",
    "rtl/cpr_input.sv",
    "rtl/cpr_symbol_buffer.sv",
    "rtl/cpr_pilot_sequence.sv",
    "rtl/cpr_atan.sv",
    "rtl/cpr_pilot_correlator.sv",
    "rtl/cpr_pilot_queue.sv",
    "rtl/cpr_interpolator.sv",
    "rtl/cpr_derotator.sv",
    "rtl/cpr_test_rotator.sv",
    "rtl/cpr_metric.sv",
    "build/eco/rtl/cpr_window.sv",
    "rtl/cpr_min_select.sv",
    "rtl/cpr_output.sv",
    "rtl/cpr_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cpr_slice_tb",
    "files": [
      "tb/cpr_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=corners",
      "+test=envelope",
      "+test=short_block",
      "+test=update",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=idle_reset",
      "+test=step",
      "+test=spacing",
      "+test=offset",
      "+test=overflow"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/cpr_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": null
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
