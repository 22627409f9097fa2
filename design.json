{
  "top": "gpc_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_px",
      "period_ns": 8.372,
      "target_ns": 8.372
    },
    {
      "port": "clk_cfg",
      "period_ns": 16.744,
      "target_ns": 16.744
    },
    {
      "port": "clk_imu",
      "period_ns": 62.5,
      "target_ns": 62.5
    },
    {
      "port": "clk_msk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
      "tb/gpc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "gpc_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/gpc_top.func.sdc",
      "constraints/gpc_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_band_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
