# ============================================================================
# model_arcs.tcl  Port arcs of a timing model and the routed block
# ============================================================================

source flow/settings.tcl

# One corner and one view a session: the routed block first, whose port
# slews and loads the model session then takes.
set corner      $::env(ARCS_CORNER)
set view        $::env(ARCS_VIEW)
set arcs_dir    $::env(ARCS_DIR)
set handoff_dir $build_dir/handoff
set conditions  $arcs_dir/conditions_$corner.tcl
file mkdir $arcs_dir

set parasitics(ss_100C_1v60) $final_spef(slow)
set parasitics(tt_025C_1v80) $handoff_dir/${design}_nom.spef
set parasitics(ff_n40C_1v95) $final_spef(fast)
if {![info exists parasitics($corner)]} {
    error "no parasitics for corner $corner"
}

# Clock, inputs and outputs of each port group
set port_groups {
    core_clk {rx_* llr_ready}                         {llr_data* llr_valid llr_last}
    reg_clk  {reg_req reg_write reg_addr* reg_wdata*} {reg_ack reg_rdata*}
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Port delays count from the clock's edge, with no reference pin
proc zero_port_delays {} {
    foreach {clock inputs outputs} $::port_groups {
        set_input_delay  0.0 -clock $clock [get_ports $inputs]
        set_output_delay 0.0 -clock $clock [get_ports $outputs]
    }
}

# Late and early arrival of a clock's rising edge at its port, past the
# driving cell of the block's constraints, read from the launch and the
# capture clock path of the first path in the report, which runs between two
# of its registers
proc clock_port_arrival {clock} {
    set registers [all_registers -clock $clock -clock_pins]
    with_output_to_variable text [list report_checks -from $registers -to [get_clocks $clock] \
        -path_delay max -format full_clock_expanded -digits 6]
    set delays [regexp -all -inline -line "^\\s*(\[-0-9.\]+)\\s+\[-0-9.\]+\\s+\\^\\s+$clock \\(in\\)\\s*\$" $text]
    if {[llength $delays] < 4} {
        error "no launch and capture path through port $clock in the report"
    }
    list [lindex $delays 1] [lindex $delays 3]
}

# Arrival at the first point of a path, which must be the port
proc port_arrival {end port} {
    set point [lindex [get_property $end points] 0]
    if {[get_full_name [get_property $point pin]] ne [get_full_name $port]} {
        error "a path from [get_full_name $port] starts elsewhere"
    }
    get_property $point arrival
}

# Arrival at the last point of a path
proc end_arrival {end} {
    get_property [lindex [get_property $end points] end] arrival
}

# Largest or smallest value, or none
proc worst {reduce values} {
    if {![llength $values]} {
        return none
    }
    format %.4f [tcl::mathfunc::$reduce {*}$values]
}

# Figures at the ports, with times counted from the clock's edge at its port
# and data times at the data port, so that a driving cell adds to neither.
# Setup and hold are the times by which data at an input must lead and trail
# the clock edge, output_max and output_min the latest and earliest arrival
# at an output. Each is the worst over the paths of the port, or none.
proc write_figures {output column clock_arrivals} {
    foreach {clock inputs outputs} $::port_groups {
        set clock_object [get_clocks $clock]
        set period [get_property $clock_object period]
        lassign [dict get $clock_arrivals $clock] clock_late clock_early
        puts $output [format "clock_port %s %s %.4f %.4f" $column $clock $clock_late $clock_early]

        foreach port [get_ports $inputs] {
            set setup {}
            foreach end [find_timing_paths -from $port -to $clock_object -path_delay max] {
                set data [port_arrival $end $port]
                lappend setup [expr {$period - [get_property $end slack] - $data + $clock_early}]
            }
            set hold {}
            foreach end [find_timing_paths -from $port -to $clock_object -path_delay min] {
                set data [port_arrival $end $port]
                lappend hold [expr {$data - [get_property $end slack] - $clock_late}]
            }
            puts $output "figure $column [get_full_name $port] $clock setup [worst max $setup]"
            puts $output "figure $column [get_full_name $port] $clock hold [worst max $hold]"
        }

        foreach port [get_ports $outputs] {
            set latest {}
            foreach end [find_timing_paths -from $clock_object -to $port -path_delay max] {
                lappend latest [expr {[end_arrival $end] - $clock_late}]
            }
            set earliest {}
            foreach end [find_timing_paths -from $clock_object -to $port -path_delay min] {
                lappend earliest [expr {[end_arrival $end] - $clock_early}]
            }
            puts $output "figure $column [get_full_name $port] $clock output_max [worst max $latest]"
            puts $output "figure $column [get_full_name $port] $clock output_min [worst min $earliest]"
        }
    }
}

set figures [open $arcs_dir/${view}_$corner.txt w]
puts $figures "corner $corner"
puts $figures "view $view"

# ----------------------------------------------------------------------------
# Routed block
# ----------------------------------------------------------------------------

if {$view eq "block"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
    foreach lib $sram_libs {
        read_liberty $lib
    }
    read_db $final_db
    read_spef $parasitics($corner)

    set ::clock_tree_built 1
    read_sdc $sdc_func

    # The port budgets and the clock uncertainty are the chip's share, which
    # the model leaves out. Drive, load, derates and case analysis stay.
    foreach {clock inputs outputs} $port_groups {
        unset_input_delay  -clock $clock [get_ports $inputs]
        unset_output_delay -clock $clock [get_ports $outputs]
    }
    unset_clock_uncertainty [all_clocks]
    zero_port_delays

    # Clocks, port slews and output loads for the model session
    set output [open $conditions w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set source [get_full_name [get_property $clock sources]]
        puts $output "create_clock -name $name -period [get_property $clock period] \[get_ports {$source}\]"
        puts $output "set_propagated_clock \[get_clocks $name\]"
    }
    foreach port [all_inputs] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach side {max min} {
                set slew [get_property $port slew_${side}_$edge]
                puts $output "set_input_transition -$edge -$side $slew \[get_ports {$name}\]"
            }
        }
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach side {max min} {
            set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port $side]]
            puts $output "set_load -$side -pin_load $load \[get_ports {$name}\]"
        }
    }
    close $output

    set arrivals {}
    foreach clock {core_clk reg_clk} {
        dict set arrivals $clock [clock_port_arrival $clock]
    }
    write_figures $figures block $arrivals

    set arrivals {}
    unset_timing_derate
    foreach clock {core_clk reg_clk} {
        dict set arrivals $clock [clock_port_arrival $clock]
    }
    write_figures $figures block_no_derate $arrivals
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

if {$view eq "model"} {
    read_liberty $handoff_dir/${design}_$corner.lib
    set cell [lindex [get_lib_cells */$design] 0]

    # A top that holds the model alone, with a port for each of its pins. A
    # Liberty bus reads as one port or as one port a bit, by reader.
    set bits {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend bits [$members next]
            }
            $members finish
        } else {
            lappend bits $port
        }
    }
    $ports finish

    set widths {}
    set scalars {}
    set connections {}
    foreach bit_port $bits {
        set direction [get_property $bit_port direction]
        if {$direction ni {input output}} continue
        set name [get_name $bit_port]
        if {[regexp {^(\w+)\[(\d+)\]$} $name whole base bit]} {
            if {![dict exists $widths $base] || [dict get $widths $base] < $bit + 1} {
                dict set widths $base [expr {$bit + 1}]
            }
            dict set directions $base $direction
        } else {
            lappend scalars $name
            dict set directions $name $direction
            lappend connections ".$name ($name)"
        }
    }

    set top ${design}_model_top
    set netlist [open $arcs_dir/$top.v w]
    puts $netlist "module $top ([join [concat $scalars [dict keys $widths]] {, }]);"
    foreach name $scalars {
        puts $netlist "  [dict get $directions $name] $name;"
    }
    dict for {name width} $widths {
        puts $netlist "  [dict get $directions $name] \[[expr {$width - 1}]:0\] $name;"
    }
    foreach name [dict keys $widths] {
        lappend connections ".$name ($name)"
    }
    puts $netlist "  $design u_model ([join $connections {, }]);"
    puts $netlist "endmodule"
    close $netlist

    read_lef $tech_lef
    read_lef $handoff_dir/$design.lef
    read_verilog $arcs_dir/$top.v
    link_design $top
    set instance [get_cells u_model]
    if {[llength [get_lib_cells -of_objects $instance]] != 1} {
        error "the model instance has no Liberty cell"
    }
    # No driving cell stands before the model's pins.
    source $conditions
    zero_port_delays
    write_figures $figures model {core_clk {0.0 0.0} reg_clk {0.0 0.0}}
}

if {$view ni {block model}} {
    error "unknown view $view"
}
close $figures
