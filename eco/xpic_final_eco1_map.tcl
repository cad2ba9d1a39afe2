# ============================================================================
# xpic_final_eco1_map.tcl  Where ECO 1 joins the final revision's layout
# ============================================================================

# The final revision's loop filter runs in step 0 and takes the joint loop's
# input; everything else joins as in the base revision.
set eco_filter_stage {u_phase_%s.u_step0_gate.u_cell u_joint.loop_input_%s u_phase_%s.exchange_ki}
source eco/xpic_eco1_map.tcl

# Three passes of repair: one left a repair buffer far from its released
# driver on this layout (2.48 ns of slew, run eco1_signoff_2).
set eco_repair_passes 3
