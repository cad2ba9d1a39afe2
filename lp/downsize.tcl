# ============================================================================
# downsize.tcl  Downsizing bounds of the low-power build
# ============================================================================
# Read by the downsizing stage and by its report. Times in ns, at
# ss_100C_1v60 in the sign-off's timing.

# Setup kept in hand at every endpoint, the room that ECO 1 took from the
# base (0.31 ns), and the allowance for the rerouted wires of the resized
# cells, which the stage times before they exist
set downsize_setup_stop    0.30
set downsize_reroute_guard 0.05

# A downsized driver's load as a share of its Liberty capacitance limit, and
# the worst slew on its net, at the driver and at every load
set downsize_load_share    0.70
set downsize_slew_limit    0.50

# Allowances for the rerouted nets and for the flow's own extraction, by
# which the stage holds each driver inside the two bounds. On the final
# revision a net whose driver was resized grew from 33 to 55 fF when it was
# routed again.
set downsize_load_guard    0.05
set downsize_slew_guard    0.05

# Cells that are never resized: clock trees and clock gates, macros, spares,
# tie cells, fill, taps and diodes, and the buffers and delay cells of
# scan-only paths
set downsize_kept_names    {spare_*}
set downsize_kept_masters  {
    sky130_fd_sc_hd__conb_1   sky130_fd_sc_hd__diode_2  sky130_fd_sc_hd__fill_*
    sky130_fd_sc_hd__decap_*  sky130_fd_sc_hd__tapvpwrvgnd_1
    sky130_fd_sc_hd__*dlclkp_*
}
