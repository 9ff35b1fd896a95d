{
  "top": "zeolite_imem",
  "files": [
    "rtl/imem_pkg.sv",
    "rtl/imem_clock_gate.sv",
    "rtl/imem_sram.sv",
    "rtl/imem_slice_write.sv",
    "rtl/imem_slice_merge.sv",
    "rtl/imem_slice.sv",
    "rtl/imem_secded_dec.sv",
    "rtl/imem_adu_bcast.sv",
    "rtl/imem_adu.sv",
    "rtl/imem_sync.sv",
    "rtl/imem_reset_sync.sv",
    "rtl/imem_bypass_stage.sv",
    "rtl/imem_regport.sv",
    "rtl/imem_regmap.sv",
    "rtl/zeolite_imem.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "zeolite_imem_tb",
    "files": [
      "tb/imem_tb_pkg.sv",
      "tb/imem_model.sv",
      "tb/zeolite_imem_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=idle +xidle",
      "+test=parity",
      "+test=ecc",
      "+test=commit",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=dt_update",
      "+test=regmap",
      "+test=held_write"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/imem_model.sv",
  "macros": [
    "fakeram7_64x256",
    "imem_slice",
    "imem_adu"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/zeolite_imem/config.mk",
    "sdc": [
      "constraints/zeolite_imem.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}