{
  "top": "huntsman_wfr",
  "files": [
    "rtl/wfr_pkg.sv",
    "rtl/wfr_sync.sv",
    "rtl/wfr_clock_gate.sv",
    "rtl/wfr_sram.sv",
    "rtl/wfr_clocks.sv",
    "rtl/wfr_csr.sv",
    "rtl/wfr_intake.sv",
    "rtl/wfr_output.sv",
    "rtl/wfr_stencil.sv",
    "rtl/wfr_transfer.sv",
    "rtl/wfr_lane.sv",
    "rtl/wfr_lanes.sv",
    "rtl/wfr_scalar.sv",
    "rtl/wfr_sequencer.sv",
    "rtl/wfr_solver.sv",
    "rtl/huntsman_wfr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "huntsman_wfr_tb",
    "files": [
      "tb/huntsman_wfr_tb.sv",
      "tb/models/ICGx2_ASAP7_75t_L.sv",
      "tb/models/fakeram_256x128.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=core_reset",
      "+test=lite_reset",
      "+test=iterations",
      "+test=framing",
      "+test=extremes",
      "+test=tilt",
      "+test=tiny",
      "+test=small_tilt",
      "+test=steps"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/wfr_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/huntsman_wfr/setup.tcl",
    "sdc": [
      "constraints/huntsman_wfr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
