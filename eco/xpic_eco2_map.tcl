# ============================================================================
# xpic_eco2_map.tcl  Where the ECO 2 difference joins the spare build
# ============================================================================

# Design names of the difference's registers and clock gates: a name that
# starts with a prefix of the left column takes the right column instead
set eco_units {}

# Clock ports of the difference and the gate whose clock they take (empty
# for the core clock's own tree)
set eco_clock_cells {}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Each input bit takes an existing net: the net on a cell's pin, the output
# of a register (found by its name without the synthesis suffix), or a net
# that decodes one value of a register bus (register, width, value).
set eco_inputs [dict create \
    address_zero {decode}]

set eco_decodes {
    address_zero {u_regs.access_addr 8 0x00}
}

# ----------------------------------------------------------------------------
# Registers whose D pin the difference takes over
# ----------------------------------------------------------------------------

# Each entry pairs an old and a new port bit with a register: the net on the
# register's D pin feeds the old bit, and the new bit drives the pin.
set eco_d_pins [list rdata_old rdata_new "u_regs.core_rdata\[13\]"]
