# ============================================================================
# xpic_final_eco2_map.tcl  Where ECO 2 joins the final spare build
# ============================================================================

# The final revision's phase loops commit in step 1, and a command is
# ignored while PILOT.EN is set; everything else joins as in the base.
set eco_commit_step u_phase_%s.step1
source eco/xpic_eco2_map.tcl

dict set eco_inputs pilot_enable {register u_regs.live_pilot_en}
