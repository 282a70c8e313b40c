{
  "top": "wsf_top",
  "files": [
    "rtl/wsf_pkg.sv",
    "rtl/common/*.sv",
    "rtl/bank/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "wsf_tb",
    "files": [
      "tb/wsf_ref_model.sv",
      "tb/wsf_mesh_model.sv",
      "tb/wsf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2 +slow=1",
      "+test=victims",
      "+test=recalls",
      "+test=races",
      "+test=throttle",
      "+test=hotline",
      "+test=errors",
      "+test=resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/wsf_ref_model.sv",
  "macros": [
    "wsf_bank",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pnr.mk",
    "sdc": [
      "constraints/wsf_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
