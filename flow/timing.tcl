# ============================================================================
# timing.tcl  Extraction and final timing of the routed xpic
# ============================================================================

source flow/settings.tcl
source flow/corners.tcl
read_db $final_db

set block [ord::get_db_block]
file mkdir $timing_report_dir
set corners {slow fast}
set modes   [list func $sdc_func shift $sdc_shift]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Each corner from its own rules; the database is not written again.
foreach corner $corners {
    extract_parasitics -ext_model_file $rcx_rules($corner)
    write_spef $final_spef($corner)
}
foreach corner $corners {
    read_spef -corner $corner $final_spef($corner)
}

# ----------------------------------------------------------------------------
# Reports by mode
# ----------------------------------------------------------------------------

# Midpoint of the early and late rising arrival of a clock at a pin
proc rise_arrival {clock pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text whole early late]} {
        error "no rising $clock arrival at $pin at the $corner corner"
    }
    expr {($early + $late) / 2}
}

# Clock pins of the registers on the paths of the ports: the first registers
# behind the inputs and the last ones ahead of the outputs. Registers are the
# scan flops; clock gates and macros are left out.
proc port_registers {inputs outputs} {
    set cells {}
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    foreach pin [get_fanin -to $outputs -startpoints_only] {
        if {[get_property $pin is_clock]} {
            lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
    }
    set pins {}
    foreach cell [lsort -unique $cells] {
        if {[llength [get_pins -quiet $cell/SCD]]} {
            lappend pins $cell/CLK
        }
    }
    return $pins
}

# Clock pins of all registers of a clock
proc clock_registers {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[llength [get_pins -quiet $cell/SCD]]} {
            lappend pins [get_full_name $pin]
        }
    }
    return $pins
}

set sram_pins {}
foreach sram_pin [sram_clock_pins $block] {
    lappend sram_pins [iterm_name $sram_pin]
}

# Port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
set summary [open $timing_report_dir/summary.rpt w]
puts $summary [format "%-6s %-5s %9s %9s %9s %9s" mode corner setup_wns setup_tns hold_wns hold_tns]

# The functional constraints go to the session's first mode, whose scenes are
# the two corners. The shift mode then takes its place with the same scenes.
foreach {mode sdc} $modes {
    if {$mode eq "func"} {
        read_sdc $sdc
    } else {
        read_sdc -mode $mode $sdc
    }
    report_parasitic_annotation > $timing_report_dir/annotation_$mode.rpt

    foreach corner $corners {
        puts $summary [format "%-6s %-5s %9.3f %9.3f %9.3f %9.3f" $mode $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]

        report_checks -path_delay max -scenes $corner -group_path_count 10 \
            -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
            > $timing_report_dir/setup_${mode}_$corner.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 10 \
            -format full_clock_expanded -digits 3 \
            > $timing_report_dir/hold_${mode}_$corner.rpt
        report_clock_skew -scenes $corner -digits 3 > $timing_report_dir/skew_${mode}_$corner.rpt
        report_clock_latency -scenes $corner -digits 3 > $timing_report_dir/latency_${mode}_$corner.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $timing_report_dir/electrical_$mode.rpt
    if {$mode ne "func"} continue

    # Port registers and SRAM clock pins against each clock's mean arrival
    set clocks [open $timing_report_dir/clock_arrivals.rpt w]
    puts $clocks "Clock arrival (midpoint of early and late) less the mean over the clock's registers, ns"
    set groups [list \
        core_clk [get_ports {rx_* llr_ready}] [get_ports {llr_data* llr_valid llr_last}] \
        reg_clk  [get_ports {reg_req reg_write reg_addr* reg_wdata*}] [get_ports {reg_ack reg_rdata*}]]
    foreach corner $corners {
        foreach {clock inputs outputs} $groups {
            set mean [mean_clock_arrival $clock $corner]
            foreach {kind pins} [list all [clock_registers $clock] port [port_registers $inputs $outputs]] {
                set offsets {}
                foreach pin $pins {
                    lappend offsets [expr {[rise_arrival $clock $pin $corner] - $mean}]
                }
                puts $clocks [format "%-5s %-8s mean %.3f  %-4s registers %4d  offset %+.3f to %+.3f" \
                    $corner $clock $mean $kind [llength $offsets] \
                    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
            }
        }
        set mean [mean_clock_arrival core_clk $corner]
        foreach pin $sram_pins {
            puts $clocks [format "%-5s %-8s sram %-39s offset %+.3f" $corner core_clk $pin \
                [expr {[rise_arrival core_clk $pin $corner] - $mean}]]
        }
    }
    close $clocks
}
close $summary
