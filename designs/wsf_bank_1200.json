{
  "top": "wsf_bank",
  "files": [
    "rtl/wsf_pkg.sv",
    "rtl/common/*.sv",
    "rtl/bank/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wsf_tb",
    "files": [
      "rtl/top/*.sv",
      "macros/fakeregfile_128x64.v",
      "tb/wsf_ref_model.sv",
      "tb/wsf_mesh_model.sv",
      "tb/wsf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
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
  "spec": "doc/specification.rst",
  "model": "tb/wsf_ref_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pnr.mk",
    "sdc": [
      "constraints/wsf_bank_func.sdc"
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
