{
  "top": "xpic",
  "files": [
    "build/xpic/src/rtl/xpic_sync.sv",
    "build/xpic/src/rtl/xpic_reset_sync.sv",
    "build/xpic/src/rtl/xpic_clock_gate.sv",
    "build/xpic/src/rtl/xpic_sram_256x32.sv",
    "build/xpic/src/rtl/xpic_sram_512x32.sv",
    "build/xpic/src/rtl/xpic_deskew.sv",
    "build/xpic/src/rtl/xpic_eq_delay.sv",
    "build/xpic/src/rtl/xpic_eq_branch.sv",
    "build/xpic/src/rtl/xpic_lms.sv",
    "build/xpic/src/rtl/xpic_sine_table.sv",
    "build/xpic/src/rtl/xpic_phase_loop.sv",
    "build/xpic/src/rtl/xpic_demapper.sv",
    "build/xpic/src/rtl/xpic_packer.sv",
    "build/xpic/src/rtl/xpic_llr_out.sv",
    "build/xpic/src/rtl/xpic_regs.sv",
    "build/xpic/src/rtl/xpic_reg_port.sv",
    "build/xpic/src/rtl/xpic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "reg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "xpic_tb",
    "files": [
      "build/xpic/src/model/xpic_model_pkg.sv",
      "build/xpic/src/tb/xpic_tb.sv"
    ],
    "inc": [
      "build/xpic/src/tb"
    ],
    "data": [],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls,level_range +seed=1",
      "+test=modulation,level_split +seed=2",
      "+test=deskew,level_turn +seed=3",
      "+test=radio,drift_hold +seed=4",
      "+test=overflow +seed=5",
      "+test=registers,gain_writes,quarter_turn_back_to_back,quarter_turn_resets +seed=6",
      "+test=core_reset,level_phase +seed=7",
      "+test=handshake,gain_edges +seed=8",
      "+test=stalls,frequency_limit +seed=11",
      "+test=overflow,id_read,quarter_turn +seed=12",
      "+test=overrun,quarter_turn_steps,quarter_turn_events +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/xpic/src/model/xpic_model_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/xpic_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
