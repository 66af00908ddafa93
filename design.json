{
  "top": "aut_top",
  "files": [
    "rtl/aut_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/limb_input.sv",
    "rtl/limb_index.sv",
    "rtl/limb_xbar.sv",
    "rtl/limb_buffer.sv",
    "rtl/limb_output.sv",
    "rtl/limb_bist.sv",
    "rtl/aut_limb.sv",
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
    "rtl/aut_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aut_tb",
    "files": [
      "model/aut_model_pkg.sv",
      "tb/aut_tb_pkg.sv",
      "tb/aut_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=power",
      "+test=elements",
      "+test=commands",
      "+test=framing",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
      "+test=resets +verilator+rand+reset+1 +seed=2 +reg_phase_ps=3001",
      "+test=transfers +verilator+rand+reset+2 +verilator+seed+5",
      "+test=registers",
      "+test=registers +reg_period_ns=3.9 +reg_phase_ps=2111 +saturate=1",
      "+test=bist",
      "+test=power +seed=2 +reg_phase_ps=333"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/aut_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "aut_limb"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/aut_top/config.mk",
    "sdc": [
      "constraints/aut_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
