# ============================================================================
# sram_figures.tcl  Slacks and read times at the SRAM macros
# ============================================================================

source flow/settings.tcl

# One corner a session, as the timing models are written. With several
# corners loaded the macros' typical view would serve them all at once.
set corner      $::env(SRAM_CORNER)
set figures_dir $::env(SRAM_DIR)
set handoff_dir $build_dir/handoff
file mkdir $figures_dir

set parasitics(ss_100C_1v60) $final_spef(slow)
set parasitics(tt_025C_1v80) $handoff_dir/${design}_nom.spef
set parasitics(ff_n40C_1v95) $final_spef(fast)
if {![info exists parasitics($corner)]} {
    error "no parasitics for corner $corner"
}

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

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
if {[llength $macros] != 6} {
    error "expected six SRAM macros, found [llength $macros]"
}

# Worst path of a set, as slack, startpoint and endpoint, or none
proc worst_path {ends} {
    set worst {}
    foreach end $ends {
        set slack [get_property $end slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] \
                           [get_full_name [get_property $end endpoint]]]
        }
    }
    if {![llength $worst]} {
        return "none"
    }
    lassign $worst slack from to
    format "%.4f %s %s" $slack $from $to
}

# Delay from the macro's falling clock edge to a data output, with the
# derates of the constraints: the output's arrival on the path, which must
# start there, less the clock's late or early falling arrival at the read
# port's clock pin
proc clock_to_output {end clock_pin output_pin side} {
    set point [lindex [get_property $end points] 0]
    if {[get_full_name [get_property $point pin]] ne $output_pin} {
        error "a path through $output_pin starts elsewhere"
    }
    set clock [get_property [get_pins $clock_pin] arrival_${side}_fall]
    expr {[get_property $point arrival] - $clock}
}

# Whether a cell other than a tie cell drives the net of a pin
proc driven {pin} {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net eq ""} {
        return 0
    }
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    expr {$driver ne "" && ![string match "*conb*" [get_property [get_cells -of_objects $driver] ref_name]]}
}

# Whether any read data pin of a port has a load
proc read_port {macro port} {
    foreach pin [get_pins $macro/dout$port*] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# A port is in use where a cell other than a tie cell drives its clock
# pin: port 0 of every macro and port 1 of the codeword macros, which read
# there. Paths into a macro end at the inputs of its ports in use. Paths out
# of it start at the clock pin of its one port with loaded read data and
# pass that data, which leave after the falling edge.
set output [open $figures_dir/figures_$corner.txt w]
puts $output "corner $corner"
foreach macro $macros {
    set master [get_name [get_lib_cells -of_objects [get_cells $macro]]]
    set ports {}
    set inputs {}
    foreach port {0 1} {
        if {![driven $macro/clk$port]} continue
        lappend ports $port
        lappend inputs {*}[get_pins [list $macro/addr$port* $macro/csb$port]]
        if {$port == 0} {
            lappend inputs {*}[get_pins [list $macro/din0* $macro/web0 $macro/wmask0*]]
        }
    }
    set reads [lmap port $ports {expr {[read_port $macro $port] ? $port : [continue]}}]
    if {[llength $reads] != 1} {
        error "$macro: read data used on ports [list $reads] of the ports in use [list $ports]"
    }
    set read [lindex $reads 0]
    set clock_pin $macro/clk$read
    set outputs [get_pins $macro/dout$read*]
    puts $output "macro $macro $master ports [join $ports ,] read $read"

    puts $output "path $macro into setup [worst_path [find_timing_paths -to $inputs -path_delay max -group_path_count 1]]"
    puts $output "path $macro into hold [worst_path [find_timing_paths -to $inputs -path_delay min -group_path_count 1]]"
    set ends [find_timing_paths -from [get_pins $clock_pin] -path_delay max -group_path_count 1]
    puts $output "path $macro out_of setup [worst_path $ends]"
    if {[llength $ends] != 1} {
        error "$macro: [llength $ends] path groups out of the macro"
    }
    set end [lindex $ends 0]
    set name [get_full_name [get_property $end startpoint]]
    puts $output [format "arc %s out_of setup %.4f" $macro [clock_to_output $end $clock_pin $name max]]
    puts $output "path $macro out_of hold [worst_path [find_timing_paths -from [get_pins $clock_pin] -path_delay min -group_path_count 1]]"

    # Paths between the block's ports and the macro, which a port arc of the
    # timing models would hold
    set into_ports [llength [find_timing_paths -from [all_inputs] -to $inputs -path_delay max -group_path_count 1]]
    set out_ports  [llength [find_timing_paths -from [get_pins $clock_pin] -to [all_outputs] -path_delay max -group_path_count 1]]
    puts $output "ports $macro $into_ports $out_ports"

    set late {}
    set early {}
    foreach pin $outputs {
        set name [get_full_name $pin]
        foreach end [find_timing_paths -from [get_pins $clock_pin] -through $pin -path_delay max -group_path_count 1] {
            lappend late [clock_to_output $end $clock_pin $name max]
        }
        foreach end [find_timing_paths -from [get_pins $clock_pin] -through $pin -path_delay min -group_path_count 1] {
            lappend early [clock_to_output $end $clock_pin $name min]
        }
    }
    # Read data bits that no logic takes have no path.
    if {![llength $late] || [llength $late] != [llength $early]} {
        error "$macro: [llength $late] late and [llength $early] early read paths"
    }
    puts $output "read $macro timed [llength $late] [llength $outputs]"
    puts $output [format "read %s late %.4f %.4f" $macro [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
    puts $output [format "read %s early %.4f %.4f" $macro [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}

# The session's worst slacks, to compare with the flow's own timing
puts $output [format "worst setup %.4f" [sta::worst_slack -max]]
puts $output [format "worst hold %.4f" [sta::worst_slack -min]]
close $output
