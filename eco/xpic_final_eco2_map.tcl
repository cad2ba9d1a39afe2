# ============================================================================
# xpic_final_eco2_map.tcl  Where ECO 2 joins the final spare build
# ============================================================================

# A command is ignored while PILOT.EN is set; everything else joins as in
# the base.
source eco/xpic_eco2_map.tcl

dict set eco_inputs pilot_enable {register u_regs.live_pilot_en}
