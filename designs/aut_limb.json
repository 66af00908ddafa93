{
  "top": "aut_limb",
  "files": [
    "rtl/aut_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/limb_input.sv",
    "rtl/limb_index.sv",
    "rtl/limb_xbar.sv",
    "rtl/limb_buffer.sv",
    "rtl/limb_output.sv",
    "rtl/limb_bist.sv",
    "rtl/aut_limb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "aut_tb",
    "files": [
      "rtl/sync_cell.sv",
      "rtl/reset_sync.sv",
      "rtl/west_control.sv",
      "rtl/stage_west.sv",
      "rtl/stage_east.sv",
      "rtl/limb_feed.sv",
      "rtl/limb_return.sv",
      "rtl/galois_unit.sv",
      "rtl/cmd_sequencer.sv",
      "rtl/mbist_ctrl.sv",
      "rtl/reg_port.sv",
      "rtl/reg_file.sv",
      "rtl/aut_top.sv",
      "model/aut_model_pkg.sv",
      "tb/aut_tb_pkg.sv",
      "tb/aut_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_limb0",
    "plusargs": [
      "+test=workload",
      "+test=power",
      "+test=elements",
      "+test=framing",
      "+test=bist",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/aut_model_pkg.sv",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/aut_limb/config.mk",
    "sdc": [
      "constraints/aut_limb.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
