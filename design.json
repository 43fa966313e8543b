{
  "top": "acq_engine",
  "files": [
    "rtl/acq_sync.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_sram_64x256.sv",
    "rtl/acq_sram_256x256.sv",
    "rtl/acq_halfband.sv",
    "rtl/acq_ingress.sv",
    "rtl/acq_frontend.sv",
    "rtl/acq_history.sv",
    "rtl/acq_refstore.sv",
    "rtl/acq_correlator.sv",
    "rtl/acq_partials.sv",
    "rtl/acq_control.sv",
    "rtl/acq_sorter.sv",
    "rtl/acq_lane_twiddle.sv",
    "rtl/acq_lane_rotator.sv",
    "rtl/acq_lane_energy.sv",
    "rtl/acq_lane_accumulator.sv",
    "rtl/acq_lane_word_buffer.sv",
    "rtl/acq_lane_best.sv",
    "rtl/acq_lane.sv",
    "rtl/acq_engine.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678168,
      "target_ns": 0.678168
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "acq_engine_tb",
    "files": [
      "tb/acq_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=window_starts",
      "+test=reference_realign",
      "+test=refused_starts",
      "+test=saturation",
      "+test=marker_and_grid",
      "+test=backpressure",
      "+test=reset_mid_traffic",
      "+test=random_start +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=random_start +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=random_start +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=nominal_rate"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/acq_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_offset",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
