{
  "top": "ssf",
  "files": [
    "rtl/ssf_pkg.sv",
    "rtl/ssf.sv",
    "rtl/ssf_bank.sv",
    "rtl/ssf_clock_gate.sv",
    "rtl/ssf_ingress.sv",
    "rtl/ssf_mbist.sv",
    "rtl/ssf_mbist_collar.sv",
    "rtl/ssf_missq.sv",
    "rtl/ssf_reg_port.sv",
    "rtl/ssf_regfile.sv",
    "rtl/ssf_region.sv",
    "rtl/ssf_reset_sync.sv",
    "rtl/ssf_result.sv",
    "rtl/ssf_sram.sv",
    "rtl/ssf_sync.sv",
    "rtl/ssf_tap.sv",
    "rtl/ssf_walk.sv",
    "rtl/ssf_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fab",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_fab_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ssf_tb",
    "files": [
      "tb/ssf_bench_pkg.sv",
      "tb/ssf_tb_pkg.sv",
      "tb/ssf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=hits",
      "+test=mixed +seed=2",
      "+test=workload",
      "+test=walk_errors +seed=3",
      "+test=order +seed=4",
      "+test=sibling +seed=5",
      "+test=bist +seed=6",
      "+test=bist_fault +seed=7",
      "+test=resets +seed=8",
      "+test=reset_min +seed=9",
      "+test=reset_edges +seed=10",
      "+test=ecc +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ssf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ssf_func.sdc"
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