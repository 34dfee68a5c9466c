{
  "top": "brm_slice",
  "files": [
    "rtl/brm_bank.sv",
    "rtl/brm_bank_ram.sv",
    "rtl/brm_clock_gate.sv",
    "rtl/brm_csr.sv",
    "rtl/brm_csr_ahb.sv",
    "rtl/brm_csr_core.sv",
    "rtl/brm_csr_fifo.sv",
    "rtl/brm_link.sv",
    "rtl/brm_lookup.sv",
    "rtl/brm_lookup_ram.sv",
    "rtl/brm_out.sv",
    "rtl/brm_rast_if.sv",
    "rtl/brm_solver.sv",
    "rtl/brm_solver_lane.sv",
    "rtl/brm_solver_mult.sv",
    "rtl/brm_sync.sv",
    "rtl/brm_xbar.sv",
    "rtl/brm_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.892857,
      "target_ns": 0.892857
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "brm_slice_tb",
    "files": [
      "model/brm_ref_pkg.sv",
      "tb/brm_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bunched",
      "+test=conflict",
      "+test=boundary",
      "+test=dead_spare",
      "+test=config",
      "+test=framing",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=stress",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/brm_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_shot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
