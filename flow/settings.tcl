# ============================================================================
# settings.tcl  Stage settings of the xpic flow
# ============================================================================
# Plain Tcl, read by the synthesis script and by every layout stage. Paths
# count from the repository's root.

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

# The final revision names its build folder, its RTL folder and a file of
# its own settings in the environment (see REVISION in the Makefile).
set design        xpic
set build_dir     [expr {[info exists ::env(XPIC_BUILD)] ? $::env(XPIC_BUILD) : "build/xpic"}]
set thread_count  8

set platform_dir  $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

set tech_lef      $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef      $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_corner   ss_100C_1v60
set slow_lib      $cell_lib_dir/sky130_fd_sc_hd__$slow_corner.lib

# SRAM views
# The flow reads run-time copies of the macros' typical Liberty without their
# 0.04 ns input slew limit, which no cell meets (the SDC sets the limit), and
# of their LEF with a gate area on every input pin. The kit's LEF has no
# antenna values, so without them nets into the macros could break the
# antenna rule unseen.
set sram_masters  {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set views_dir     $build_dir/views
set sram_lefs     {}
set sram_libs     {}
foreach master $sram_masters {
    lappend sram_lefs $views_dir/$master.lef
    lappend sram_libs $views_dir/$master.lib
}

set site          unithd
set tap_master    sky130_fd_sc_hd__tapvpwrvgnd_1
set endcap_master sky130_fd_sc_hd__decap_3
set tie_master    sky130_fd_sc_hd__conb_1

# Cells kept one site from their neighbours: conb_1 and and2_0 beside some
# cells break the kit's npc.2 spacing (run signoff_1 found and2_0 against
# o21ai_0 and buf_1 in 14 places).
set npc_padded_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
set power_net     vccd1
set ground_net    vssd1

# Cells kept out of synthesis
# Scan flops come in with the layout flow, and flops with an enable pin are
# left out because their scan twins are slow. Clock, delay, three-state,
# latch, probe and low-power cells have no use in the logic.
set dont_use_synthesis {
    sky130_fd_sc_hd__sdf*     sky130_fd_sc_hd__sedf*    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__clkbuf*  sky130_fd_sc_hd__clkinv*  sky130_fd_sc_hd__clkdlybuf*
    sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__dlclkp*
    sky130_fd_sc_hd__dlx*     sky130_fd_sc_hd__dlr*     sky130_fd_sc_hd__einv*
    sky130_fd_sc_hd__ebufn*   sky130_fd_sc_hd__probe*   sky130_fd_sc_hd__lpflow*
    sky130_fd_sc_hd__macro_sparecell
}

# Cells kept out of layout repair
set dont_use_layout {
    sky130_fd_sc_hd__edf*     sky130_fd_sc_hd__sedf*    sky130_fd_sc_hd__dlx*
    sky130_fd_sc_hd__dlr*     sky130_fd_sc_hd__einv*    sky130_fd_sc_hd__ebufn*
    sky130_fd_sc_hd__probe*   sky130_fd_sc_hd__lpflow*  sky130_fd_sc_hd__macro_sparecell
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set rtl_dir       [expr {[info exists ::env(XPIC_RTL)] ? $::env(XPIC_RTL) : "rtl"}]
set sdc_func      constraints/xpic_func.sdc
set synth_netlist $build_dir/synth/$design.v

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline, fixed at RTL freeze from the routed base revision (run route_1)
# at 44% utilization: 485,257 um2 of cells needs 1,102,900 um2 of core less
# macros, and the macros take 1,519,578 um2. The core is 5026 sites by 417
# rows, 2311.96 um by 1134.24 um, about twice as wide as tall; the row count
# keeps the core top 0.98 um above a line of the 6.9 um routing grid. Rows
# start at multiples of the row height from the die's corner, so the lower
# inset is seven rows (19.04 um), which also sets the south macro tops on the
# routing grid (below). The other insets are the least on the site and row
# grid above 10 um.
set core_sites    5026
set core_rows     417
set core_origin   {10.58 19.04}
set core_far      {10.58 10.88}

# Macro slots
# Instance name pattern, column, row and orientation (MY is FN, R180 is S and
# MX is FS in DEF). The deskew macros' data pins and the codeword macros'
# read data (port 1) face the middle channel, and control pins face the
# central column or the channel between a codeword pair. The codeword
# macros' write data (port 0) face the core edge. A macro output can drive
# only 27.56 fF, which the read data's wires from the core edge round the
# macro exceeded sevenfold (run reader_layout_1), while the write data are
# driven by repairable cells.
set macro_slots {
    {*u_buf_h*     west        north  MY}
    {*u_buf_v*     west        south  R180}
    {*u_half0_lo*  east_inner  north  R180}
    {*u_half0_hi*  east_outer  north  MX}
    {*u_half1_lo*  east_inner  south  MY}
    {*u_half1_hi*  east_outer  south  R0}
}
set macro_channel 60.0
set macro_halo    10.0

# Global routing grid
# Macro top edges route best a little above a line of the 6.9 um grid, taken
# here as 0.3 um to 1.6 um. The core's lower edge puts the core top 0.98 um
# and the south codeword macros' tops 0.88 um above a line. The south deskew
# macro is 1.66 um shorter than those modulo 6.9 um, so its top lands 2.54 um
# above one.
set gcell_pitch       6.9
set macro_top_window  {0.3 1.6}
set macro_top_exempt  {*u_buf_v*}

# Pins
# Pitch along each edge in tracks of the pin layer: met3 on west and east,
# met2 on north and south.
set pin_layer(west)   met3
set pin_layer(east)   met3
set pin_layer(north)  met2
set pin_layer(south)  met2
set pin_tracks(west)  8
set pin_tracks(east)  8
set pin_tracks(north) 10
set pin_tracks(south) 10
set pin_length        2.0

set tap_distance      14.0
set tracks_file       $::env(PDK_ROOT)/sky130A/libs.tech/openlane/sky130_fd_sc_hd/tracks.info
set floorplan_db      $build_dir/floorplan/$design.odb

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Straps: width, pitch between straps of one net, offset of the first. The
# met5 straps reach the die's west and east edges, where the chip feeds them.
set rail_width        0.48
set strap4_width      1.6
set strap4_pitch      120.0
set strap4_offset     30.0
set strap5_width      3.2
set strap5_pitch      180.0
set strap5_offset     20.0
set pdn_db            $build_dir/pdn/$design.odb

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Flops by master name (prefix, kind) and the letter that names a scan twin
set flop_pattern      {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$}
set scan_prefix       s

# Chains 0 to 7 on core_clk, chain 8 on reg_clk. Within a chain the flops
# are taken in bands of four rows.
set core_chains       8
set reg_chain         8
set scan_band         10.88
set scan_db           $build_dir/scan/$design.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers     met1-met4
set clock_layers      met3-met4
# A target density under the central column's share of the logic, so that
# the equalizer spreads from the column into the middle channel.
set place_density     0.50

# The outline is set from the base revision at 44% of the core less the
# macros, counting cells without taps, end caps and fill.
set max_utilization   44.0
set place_db          $build_dir/place/$design.odb
set place_def         $build_dir/place/$design.def
set place_netlist     $build_dir/place/$design.v
set report_dir        $build_dir/place

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# From the clock tree on, every stage times the slow and the fast corner. The
# SRAMs' typical view serves both.
set fast_corner       ff_n40C_1v95
set fast_lib          $cell_lib_dir/sky130_fd_sc_hd__$fast_corner.lib
set sdc_shift         constraints/xpic_shift.sdc

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_buffers     {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_max_skew    0.15
set hold_margin       0.10
set cts_db            $build_dir/cts/$design.odb
set cts_report_dir    $build_dir/cts

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Slew, capacitance and fanout are repaired again on the global routes only
# where a revision's settings ask for it.
set route_repair_design 0
set diode_master      sky130_fd_sc_hd__diode_2
set antenna_margin    30
set filler_masters    {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set route_report_dir  $build_dir/route
set final_dir         $build_dir/final
set final_db          $final_dir/$design.odb
set final_def         $final_dir/$design.def
set final_netlist     $final_dir/$design.v

# ----------------------------------------------------------------------------
# Extraction and final timing
# ----------------------------------------------------------------------------

# The kit's extraction rules fitted to the field solver's results: maximum RC
# for the slow corner and minimum RC for the fast one.
set rcx_dir           $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rcx_rules(slow)   $rcx_dir/rules.openrcx.sky130A.max.calibre
set rcx_rules(fast)   $rcx_dir/rules.openrcx.sky130A.min.calibre
set final_spef(slow)  $final_dir/${design}_max.spef
set final_spef(fast)  $final_dir/${design}_min.spef
set timing_report_dir $final_dir/timing

# ----------------------------------------------------------------------------
# Options beyond OpenROAD's
# ----------------------------------------------------------------------------

# The place-and-route tool may take options that OpenROAD lacks. Its make
# include names a file that sets them; without one the stages run on
# OpenROAD's options alone.
set cts_options            {}
set route_repair_options   {}
set detailed_route_options {}
if {[info exists ::env(PNR_OPTIONS)]} {
    source $::env(PNR_OPTIONS)
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The clock pins of the SRAMs that core_clk reaches: clk0 of every macro and
# clk1 of the codeword store's macros, whose port 1 reads. A port that is
# tied off has a tie cell on its clock pin.
proc sram_clock_pins {block} {
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach name {clk0 clk1} {
            set iterm [$inst findITerm $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set driven 0
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal] && ![string match *__conb_* [[[$other getInst] getMaster] getName]]} {
                    set driven 1
                }
            }
            if {$driven || [llength [[$iterm getNet] getBTerms]]} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# Instance and pin name of an instance terminal
proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# Revision
# ----------------------------------------------------------------------------

# Values in which the final revision differs from the base
if {[info exists ::env(XPIC_SETTINGS)]} {
    source $::env(XPIC_SETTINGS)
}
