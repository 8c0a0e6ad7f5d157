{
  "top": "martin_ble",
  "files": [
    "build/eco/src/rtl/ble_sync.sv",
    "build/eco/src/rtl/ble_reset_sync.sv",
    "build/eco/src/rtl/ble_clock_gate.sv",
    "build/eco/src/rtl/ble_sram_snr.sv",
    "build/eco/src/rtl/ble_sram_bits.sv",
    "build/eco/src/rtl/ble_sram_prec.sv",
    "build/eco/src/rtl/ble_lane.sv",
    "build/eco/src/rtl/ble_history.sv",
    "build/eco/src/rtl/ble_search.sv",
    "build/eco/src/rtl/ble_frontend.sv",
    "build/eco/src/rtl/ble_loader_key.sv",
    "build/eco/src/rtl/ble_loader_tree.sv",
    "build/eco/src/rtl/ble_loader.sv",
    "build/eco/src/rtl/ble_packer.sv",
    "build/eco/src/rtl/ble_revision.sv",
    "build/eco/src/rtl/ble_regs.sv",
    "build/eco/src/rtl/ble_regport.sv",
    "build/eco/src/rtl/martin_ble.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "martin_ble_tb",
    "files": [
      "build/eco/src/tb/martin_ble_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=groups +gaps +backpressure",
      "+test=budget",
      "+test=commit",
      "+test=framing",
      "+test=random +gaps +backpressure +seed=3",
      "+test=one_group",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=reset_transfer",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/ble_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/clocks_func.sdc",
      "constraints/environment.sdc",
      "constraints/ports_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
