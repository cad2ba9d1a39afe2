# ============================================================================
# xpic_eco1_map.tcl  Where the ECO 1 difference joins the layout
# ============================================================================

# Design names of the difference's registers and clock gates: a name that
# starts with a prefix of the left column takes the right column instead
set eco_units {
    start_gain_h_live u_regs.start_gain_h_live
    start_gain_v_live u_regs.start_gain_v_live
    start_gain_h      u_deskew.start_gain_h
    start_gain_v      u_deskew.start_gain_v
    u_gate_gain_h     u_regs.u_gate_gain_h
    u_gate_gain_v     u_regs.u_gate_gain_v
    filter_round_h    u_phase_h.filter_round
    filter_round_v    u_phase_v.filter_round
}

# Loop filter stage of the phase loops: its clock gate and the registers of
# the integrator's input and shift, with %s for the branch. The final
# revision's map sets its own.
if {![info exists eco_filter_stage]} {
    set eco_filter_stage {u_phase_%s.u_step2_gate.u_cell u_phase_%s.detect_pd u_phase_%s.detect_ki}
}

# Clock ports of the difference and the gate whose clock they take
set eco_clock_cells [list clk {} flush_clk u_deskew.u_gate_flush.u_cell]
set eco_integral_inputs {}
foreach branch {h v} {
    lassign [lmap pattern $eco_filter_stage {format $pattern $branch}] gate input shift
    lappend eco_clock_cells filter_clk_$branch $gate
    lappend eco_integral_inputs $branch $input $shift
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Each input bit takes an existing net: the net on a cell's pin, or the output
# of a register (found by its name without the synthesis suffix).
set eco_inputs [dict create \
    clk       {pin u_regs.u_gate_ref_tap.u_cell CLK} \
    flush_clk {pin u_deskew.u_gate_flush.u_cell GCLK} \
    scan_en   {pin u_regs.u_gate_ref_tap.u_cell SCE} \
    rst_n     {pin u_regs.live_mod[0]* RESET_B} \
    busy         {register u_regs.busy} \
    access_write {register u_regs.access_write} \
    flush        {register u_deskew.flush} \
    restart      {register u_deskew.restart}]

foreach branch {h v} {
    dict set eco_inputs filter_clk_$branch [list pin [dict get $eco_clock_cells filter_clk_$branch] GCLK]
}

set eco_registers {
    step         u_regs.step         2
    access_addr  u_regs.access_addr  8
    access_wdata u_regs.access_wdata 13
    ref_tap      u_deskew.ref_tap    4
}
foreach {branch input shift} $eco_integral_inputs {
    lappend eco_registers integral_input_$branch $input 23 integral_shift_$branch $shift 5 \
        filter_frequency_$branch u_phase_$branch.filter_frequency 24
}

foreach {port register width} $eco_registers {
    for {set bit 0} {$bit < $width} {incr bit} {
        dict set eco_inputs "$port\[$bit\]" [list register "$register\[$bit\]"]
    }
}

# ----------------------------------------------------------------------------
# Registers whose D pin the difference takes over
# ----------------------------------------------------------------------------

# Each entry pairs an old and a new port bit with a register: the net on the
# register's D pin feeds the old bit, and the new bit drives the pin.
set eco_d_pins {}

for {set bit 0} {$bit < 13} {incr bit} {
    lappend eco_d_pins "rdata_old\[$bit\]" "rdata_new\[$bit\]" "u_regs.core_rdata\[$bit\]"
}

foreach branch {h v} {
    for {set tap 0} {$tap < 4} {incr tap} {
        for {set bit 0} {$bit < 13} {incr bit} {
            set index [expr {13 * $tap + $bit}]
            lappend eco_d_pins "group_${branch}_old\[$index\]" "group_${branch}_new\[$index\]" \
                "u_lms_$branch.group_i\[$tap\]\[[expr {$bit + 10}]\]"
        }
    }
    for {set slot 0} {$slot < 7} {incr slot} {
        for {set bit 0} {$bit < 13} {incr bit} {
            set index [expr {13 * $slot + $bit}]
            set group [expr {$slot / 4}]
            set tap   [expr {$slot % 4}]
            lappend eco_d_pins "stored_${branch}_old\[$index\]" "stored_${branch}_new\[$index\]" \
                "u_lms_$branch.g_group\[$group\].g_tap\[$tap\].g_slot.stored_i\[[expr {$bit + 10}]\]"
        }
    }
}

foreach branch {h v} {
    for {set bit 0} {$bit < 24} {incr bit} {
        lappend eco_d_pins "frequency_${branch}_old\[$bit\]" "frequency_${branch}_new\[$bit\]" \
            "u_phase_$branch.frequency\[$bit\]"
    }
}

# ----------------------------------------------------------------------------
# Nearest existing register of the same unit and reset, per new register
# ----------------------------------------------------------------------------

# A new register takes its reset and scan enable from this register's nets,
# which are buffered copies of the same signals, so that no long wire joins
# a far branch of their trees.
set eco_anchors {
    u_regs.start_gain      u_regs.live_mod[0]*
    u_deskew.start_gain    u_deskew.restart$*
    u_phase_h.filter_round u_phase_h.filter_high$*
    u_phase_v.filter_round u_phase_v.filter_high$*
}
