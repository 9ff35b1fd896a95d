{
  "top": "imem_slice",
  "files": [
    "rtl/imem_pkg.sv",
    "rtl/imem_clock_gate.sv",
    "rtl/imem_sram.sv",
    "rtl/imem_slice_write.sv",
    "rtl/imem_slice_merge.sv",
    "rtl/imem_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "zeolite_imem_tb",
    "files": [
      "rtl/imem_secded_dec.sv",
      "rtl/imem_adu_bcast.sv",
      "rtl/imem_adu.sv",
      "rtl/imem_sync.sv",
      "rtl/imem_reset_sync.sv",
      "rtl/imem_bypass_stage.sv",
      "rtl/imem_regport.sv",
      "rtl/imem_regmap.sv",
      "rtl/zeolite_imem.sv",
      "tb/imem_tb_pkg.sv",
      "tb/imem_model.sv",
      "tb/zeolite_imem_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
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
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/imem_slice/config.mk",
    "sdc": [
      "constraints/imem_slice.func.sdc"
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