# ============================================================================
# xpic_final_lp.toml  Sign-off configuration of the low-power build
# ============================================================================

include = "signoff/xpic_final_lp.limits.toml"
design  = "lp/design.json"
patience = 3

# The build folder. The reference build of the same function, laid out by
# the final revision's released flow, is judged for power with
# -D build=build/xpic_final_lp_ref.
[vars]
build = "build/xpic_final_lp"

[files]
synth = "$build/synth/xpic.v"
def   = "$build/final/xpic.def"
gds   = "$build/final/xpic.gds"

# ----------------------------------------------------------------------------
# Outline and pins of the base revision
# ----------------------------------------------------------------------------

# Both revisions are delivered in one outline with one pin placement, so the
# final layout keeps the base revision's routed die, core, pin shapes and
# pin order.
[frozen]
start = "build/xpic/final/xpic.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/xpic_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xpic_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The layout reads copies of the kit's LEF with an antenna gate area on each
# input pin, so that the router protects the nets into the macros.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "$build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The macros' Liberty limits their inputs to a 0.04 ns slew, which no cell of
# the kit drives at the slow corner; their setup and hold tables do not depend
# on the input slew. The pins are held to the SDC's 0.75 ns instead.
[[timing.macro_pin]]
name   = ["u_deskew.u_buf_h.u_macro/*", "u_deskew.u_buf_v.u_macro/*",
          "u_packer.u_half0_lo.u_macro/*", "u_packer.u_half0_hi.u_macro/*",
          "u_packer.u_half1_lo.u_macro/*", "u_packer.u_half1_hi.u_macro/*"]
reason = "the kit's SRAM Liberty sets a 0.04 ns input slew limit that no cell meets"

# ----------------------------------------------------------------------------
# Scan, added by the layout flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched after placement"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "outside pins, released through each domain's two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.port_req", "u_regs.core_ack"]
reason = "four-phase request and acknowledge of the register port"

[[crossing]]
scheme   = "qualified"
from     = ["u_reg_port.hold_write", "u_reg_port.hold_addr", "u_reg_port.hold_wdata"]
gated_by = ["u_regs.u_req_sync.stage2"]
reason   = "held stable while the request is high; taken when the synchronized request rises"

[[crossing]]
scheme   = "qualified"
from     = ["u_regs.core_rdata"]
gated_by = ["u_reg_port.u_ack_sync.stage2"]
reason   = "held stable while the acknowledge is high; taken when the synchronized acknowledge rises"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[25]",
          "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]",
          "reg_wdata[30]", "reg_wdata[31]"]
reason = "write-data bits that no register field takes (interface, sections 2.2 and 2.3)"

# ----------------------------------------------------------------------------
# Power and static drop
# ----------------------------------------------------------------------------

# The chip grid meets the block only at the west and east ends of its met5
# straps, so each rail is fed there and nowhere else.
[power]
mode = "func"
sources.vccd1 = [["met5", 1.6, 129.04],
    ["met5", 2331.52, 129.04],
    ["met5", 1.6, 309.04],
    ["met5", 2331.52, 309.04],
    ["met5", 1.6, 489.04],
    ["met5", 2331.52, 489.04],
    ["met5", 1.6, 669.04],
    ["met5", 2331.52, 669.04],
    ["met5", 1.6, 849.04],
    ["met5", 2331.52, 849.04],
    ["met5", 1.6, 1029.04],
    ["met5", 2331.52, 1029.04]]
sources.vssd1 = [["met5", 1.6, 39.04],
    ["met5", 2331.52, 39.04],
    ["met5", 1.6, 219.04],
    ["met5", 2331.52, 219.04],
    ["met5", 1.6, 399.04],
    ["met5", 2331.52, 399.04],
    ["met5", 1.6, 579.04],
    ["met5", 2331.52, 579.04],
    ["met5", 1.6, 759.04],
    ["met5", 2331.52, 759.04],
    ["met5", 1.6, 939.04],
    ["met5", 2331.52, 939.04],
    ["met5", 1.6, 1119.04],
    ["met5", 2331.52, 1119.04]]

