{
  "top": "martin_ble",
  "files": [
    "rtl/ble_sync.sv",
    "rtl/ble_reset_sync.sv",
    "rtl/ble_clock_gate.sv",
    "rtl/ble_sram_snr.sv",
    "rtl/ble_sram_bits.sv",
    "rtl/ble_sram_prec.sv",
    "rtl/ble_lane.sv",
    "rtl/ble_history.sv",
    "rtl/ble_search.sv",
    "rtl/ble_frontend.sv",
    "rtl/ble_loader_key.sv",
    "rtl/ble_loader_tree.sv",
    "rtl/ble_loader.sv",
    "rtl/ble_packer.sv",
    "rtl/ble_revision.sv",
    "rtl/ble_regs.sv",
    "rtl/ble_regport.sv",
    "rtl/martin_ble.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "clk_reg", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "martin_ble_tb",
    "files": ["tb/martin_ble_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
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
  "model": "model/ble_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": ["constraints/clocks_func.sdc", "constraints/environment.sdc", "constraints/ports_func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
