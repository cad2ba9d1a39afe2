{
  "top": "xpic",
  "files": [
    "build/xpic_final/src/rtl/xpic_sync.sv",
    "build/xpic_final/src/rtl/xpic_reset_sync.sv",
    "build/xpic_final/src/rtl/xpic_clock_gate.sv",
    "build/xpic_final/src/rtl/xpic_sram_256x32.sv",
    "build/xpic_final/src/rtl/xpic_sram_512x32.sv",
    "build/xpic_final/src/rtl/xpic_deskew.sv",
    "build/xpic_final/src/rtl/xpic_eq_delay.sv",
    "build/xpic_final/src/rtl/xpic_eq_branch.sv",
    "build/xpic_final/src/rtl/xpic_lms.sv",
    "build/xpic_final/src/rtl/xpic_sine_table.sv",
    "build/xpic_final/src/rtl/xpic_phase_loop.sv",
    "build/xpic_final/src/rtl/xpic_joint_loop.sv",
    "build/xpic_final/src/rtl/xpic_pilot_estimator.sv",
    "build/xpic_final/src/rtl/xpic_demapper.sv",
    "build/xpic_final/src/rtl/xpic_packer.sv",
    "build/xpic_final/src/rtl/xpic_llr_out.sv",
    "build/xpic_final/src/rtl/xpic_regs.sv",
    "build/xpic_final/src/rtl/xpic_reg_port.sv",
    "build/xpic_final/src/rtl/xpic.sv"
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
      "build/xpic_final/src/model/xpic_model_pkg.sv",
      "build/xpic_final/src/tb/xpic_tb.sv"
    ],
    "inc": [
      "build/xpic_final/src/tb"
    ],
    "data": [],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls,pilot_events,level_range +seed=1",
      "+test=modulation,pilot_packing,level_split +seed=2",
      "+test=deskew,pilot_turns,pilot_quadrant,id_read,quarter_turn,quarter_turn_pilots +seed=3",
      "+test=radio,pilot_shared_joint,level_turn +seed=4 +decisions_report",
      "+test=overflow,pilot_sizes,pilot_long_period,frequency_limit +seed=5",
      "+test=registers,pilot_zero_seed,pilot_open,gain_writes,quarter_turn_back_to_back,quarter_turn_resets +seed=6",
      "+test=core_reset,pilot_false_lock,pilot_level,frequency_joint +seed=7",
      "+test=handshake,pilot_switch,gain_edges +seed=8 +decisions_report",
      "+test=stalls,pilot_shared_apart,level_phase +seed=11 +decisions_report",
      "+test=overflow,pilot_two_offsets,drift_hold +seed=12 +decisions_report",
      "+test=overrun,pilot_rate,pilot_write_order,quarter_turn_steps,quarter_turn_events +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/xpic_final/src/model/xpic_model_pkg.sv",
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
