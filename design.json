{
  "top": "ppe",
  "files": [
    "rtl/ppe_accum.sv",
    "rtl/ppe_apb.sv",
    "rtl/ppe_apb_slave.sv",
    "rtl/ppe_capture.sv",
    "rtl/ppe_clock_gate.sv",
    "rtl/ppe_clock_mux.sv",
    "rtl/ppe_clock_reset.sv",
    "rtl/ppe_config.sv",
    "rtl/ppe_correlator.sv",
    "rtl/ppe_interp.sv",
    "rtl/ppe_jones.sv",
    "rtl/ppe_output.sv",
    "rtl/ppe_preamble_store.sv",
    "rtl/ppe_replay.sv",
    "rtl/ppe_rotator.sv",
    "rtl/ppe_sample_buffer.sv",
    "rtl/ppe_sched_queue.sv",
    "rtl/ppe_seed_table.sv",
    "rtl/ppe_sequencer.sv",
    "rtl/ppe_sine_table.sv",
    "rtl/ppe_solver.sv",
    "rtl/ppe_solver_lane.sv",
    "rtl/ppe_solver_shift.sv",
    "rtl/ppe_sram_128x64.sv",
    "rtl/ppe_sram_64x256.sv",
    "rtl/ppe_sync.sv",
    "rtl/ppe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ppe_tb",
    "files": [
      "tb/ppe_tb_pkg.sv",
      "tb/ppe_tb_apb.sv",
      "tb/ppe_tb_stimulus.sv",
      "tb/ppe_tb_records.sv",
      "tb/ppe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short_program +pclk_phase_ps=5100",
      "+test=schedule +idle=10 +ready=60 +apb_reset +phases=8 +pclk_phase_ps=4300",
      "+test=drops +ready=50 +pclk_phase_ps=1700",
      "+test=onu_repeat +pclk_phase_ps=6100",
      "+test=swap +swap_pass=1 +pclk_phase_ps=900",
      "+test=swap +swap_pass=2 +pclk_phase_ps=3300",
      "+test=swap +swap_pass=3 +pclk_phase_ps=5700",
      "+test=swap +swap_pass=4 +pclk_phase_ps=8100",
      "+test=core_reset +pclk_phase_ps=2500",
      "+test=reset_sweep +pclk_phase_ps=7300",
      "+test=program +case=program +next_case=missing_word +pclk_phase_ps=9500"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ppe_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ppe_func.sdc"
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
