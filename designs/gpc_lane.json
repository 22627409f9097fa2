{
  "top": "gpc_lane",
  "files": [
    "rtl/common/*.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_px",
      "period_ns": 8.372,
      "target_ns": 8.372
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gpc_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/gpc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload +samples=6",
      "+test=stop_restart +samples=6",
      "+test=axi +samples=6",
      "+test=capture +samples=6"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gpc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/gpc_lane.func.sdc",
      "constraints/gpc_lane.shift.sdc"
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
