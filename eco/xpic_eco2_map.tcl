# ============================================================================
# xpic_eco2_map.tcl  Where the ECO 2 difference joins the spare build
# ============================================================================

# Design names of the difference's registers: a name that starts with a
# prefix of the left column takes the right column instead
set eco_units {
    quarter_write     u_regs.quarter_write
    quarter_pending_h u_phase_h.quarter_pending
    quarter_pending_v u_phase_v.quarter_pending
}

# Cell next to which each register group of the difference is placed, with
# the logic that feeds it. The registered write sits at the read-back
# register, whose cluster holds a spare flop, so that only registered
# signals leave the register file. Each pending count sits at its phase
# loop's state gate, whose enable clears it and whose loop reads it.
set eco_homes {
    u_regs.quarter_write      u_regs.core_rdata[13]
    u_phase_h.quarter_pending u_phase_h.u_state_gate.u_cell
    u_phase_v.quarter_pending u_phase_v.u_state_gate.u_cell
}

# Clock ports of the difference and the gate whose clock they take: the
# pending counts run on the core clock's own tree.
set eco_clock_cells {clk {}}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Each input bit takes an existing net: the net on a cell's pin, the output
# of a register (found by its name without the synthesis suffix), or a net
# found by its function of registers (eco_functions below).
set eco_inputs [dict create \
    clk          {pin u_regs.u_gate_ref_tap.u_cell CLK} \
    rst_n        {pin u_phase_h.filter_commit* RESET_B} \
    write_idle   {function} \
    address_zero {function} \
    address_low  {function}]

# Each port bus takes a register bus from the given bit on.
set eco_registers {
    address_high u_regs.access_addr  5 3
    access_wdata u_regs.access_wdata 0 4
}
foreach {port register first width} $eco_registers {
    for {set bit 0} {$bit < $width} {incr bit} {
        dict set eco_inputs "$port\[$bit\]" [list register "$register\[[expr {$first + $bit}]\]"]
    }
}
# Each pending count clears on its phase loop's state-gate enable, the
# commit, the reinitialization or the reset, rather than on the deskew's
# far registers.
foreach branch {h v} {
    dict set eco_inputs state_enable_$branch [list pin u_phase_$branch.u_state_gate.u_cell GATE]
}

# Functions: a Tcl expression of variables, each a register bit or bus
set eco_functions [dict create \
    write_idle   {{!($busy && $step == 0 && $write)} {busy u_regs.busy step u_regs.step[1:0] write u_regs.access_write}} \
    address_zero {{$address == 0} {address u_regs.access_addr[7:0]}} \
    address_low  {{$address == 0x02} {address u_regs.access_addr[4:0]}}]

# ----------------------------------------------------------------------------
# Nets taken over
# ----------------------------------------------------------------------------

# phi[23:22] of the loop filter's selected outcome, which the phase register
# and the quadrant selection read. Each pair names an old and a new port bit:
# the net of the old bit's function hands all its loads to the new bit. Bit
# 22 must be taken in its own polarity, since the carry into bit 23 reads it;
# bit 23 may be its complement, since the sum is linear in it.
set eco_net_takeovers {}
set eco_true_takeovers {}
foreach branch {h v} {
    foreach bit {0 1} {
        set phase_bit [expr {22 + $bit}]
        set old "next_phase_${branch}_old\[$bit\]"
        dict set eco_functions $old [list {$high ? $plus_high : ($low ? $plus_low : $plain)} \
            [list high u_phase_$branch.filter_high low u_phase_$branch.filter_low \
                 plus_high u_phase_$branch.filter_phase_high\[$phase_bit\] \
                 plus_low u_phase_$branch.filter_phase_low\[$phase_bit\] \
                 plain u_phase_$branch.filter_phase_plain\[$phase_bit\]]]
        lappend eco_net_takeovers $old "next_phase_${branch}_new\[$bit\]"
    }
    lappend eco_true_takeovers "next_phase_${branch}_old\[0\]"
}

# ----------------------------------------------------------------------------
# Registers whose D pin the difference takes over
# ----------------------------------------------------------------------------

# Each entry pairs an old and a new port bit with a register: the net on the
# register's D pin feeds the old bit, and the new bit drives the pin.
set eco_d_pins [list \
    rdata_13_old rdata_13_new "u_regs.core_rdata\[13\]" \
    rdata_14_old rdata_14_new "u_regs.core_rdata\[14\]"]
