# ============================================================================
# eco2_loads.tcl  Load and slew of the nets that ECO 2 released
# ============================================================================
# The database, the list of rerouted nets and the output file come from the
# environment (see flow/eco2.mk). The same list is read on the spare build
# and on the ECO build.

source flow/settings.tcl

# A report session, held to four threads like the hand-off sessions
set thread_count 4
source flow/corners.tcl

set loads_db   $::env(XPIC_LOADS_DB)
set nets_file  $::env(XPIC_LOADS_NETS)
set loads_out  $::env(XPIC_LOADS_OUT)
set loads_dir  [file dirname $loads_out]
set loads_name [file rootname [file tail $loads_out]]
file mkdir $loads_dir

read_db $loads_db
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Released nets
# ----------------------------------------------------------------------------

# The list holds the database's names, with a backslash ahead of each
# bracket, and may name a net twice. The ECO's own nets (eco2_*) are left
# out, and so is a name that this database lacks, which the output records.
set released {}
set absent   {}
set handle [open $nets_file]
foreach name [split [read $handle] \n] {
    set name [string trim $name]
    if {$name eq "" || [string match eco2_* $name] || $name in $released || $name in $absent} continue
    if {[$block findNet $name] eq "NULL"} {
        lappend absent $name
    } else {
        lappend released $name
    }
}
close $handle
if {![llength $released]} {
    error "no released net of $nets_file is in $loads_db"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extracted as the ECO stage extracts them, each corner with its own rules
foreach corner {slow fast} {
    extract_parasitics -ext_model_file $rcx_rules($corner)
    write_spef $loads_dir/${loads_name}_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $loads_dir/${loads_name}_$corner.spef
}

# The units change only after the constraints are read, since their loads
# are given in the library's pF.
set_cmd_units -capacitance fF -time ns

# ----------------------------------------------------------------------------
# Reports by net
# ----------------------------------------------------------------------------

proc captured {command} {
    sta::redirect_string_begin
    if {[catch {uplevel 1 $command} message]} {
        sta::redirect_string_end
        error $message
    }
    return [sta::redirect_string_end]
}

# Driver, pin count and largest total load of the net
proc net_load {net corner} {
    set driver  ""
    set pins    ""
    set load    ""
    set section ""
    foreach line [split [captured [list report_net -corner $corner -digits 4 $net]] \n] {
        if {[regexp {^\s*Total capacitance:\s*(?:[-0-9.]+-)?([-0-9.]+)\s*$} $line whole value]} {
            set load $value
        } elseif {[regexp {^\s*Number of pins:\s*([0-9]+)} $line whole value]} {
            set pins $value
        } elseif {[regexp {^(Driver|Load) pins} $line whole section]} {
        } elseif {$section eq "Driver" && $driver eq "" && [regexp {^\s+(\S+)\s+output} $line whole pin]} {
            set driver $pin
        }
    }
    if {$driver eq "" || $pins eq "" || $load eq ""} {
        error "report_net on $net at the $corner corner gave no driver, pin count or load"
    }
    return [list $driver $pins $load]
}

# Slew of every pin and load of the driver, each with its limit
proc net_limits {net corner} {
    set checks  {}
    set kind    ""
    set pin     ""
    set limit   ""
    foreach line [split [captured [list report_check_types -max_slew -max_capacitance -net $net -verbose \
                                      -corner $corner -max_count 100000 -digits 4]] \n] {
        if {[regexp {^max (slew|capacitance)\s*$} $line whole kind]} {
        } elseif {[regexp {^Pin (\S+) [\^v] \(corner \S+\)} $line whole pin]} {
            set limit ""
        } elseif {[regexp {^max (?:slew|capacitance)\s+([-0-9.]+)\s*$} $line whole limit]} {
        } elseif {[regexp {^(?:slew|capacitance)\s+([-0-9.]+)\s*$} $line whole value]} {
            if {$pin eq "" || $limit eq ""} {
                error "limit report on $net at the $corner corner: value without a pin or limit"
            }
            lappend checks [list $kind $pin $value $limit]
            set pin ""
        }
    }
    return $checks
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

# A head of the database, the net list, the corners and each listed net
# that the database lacks; then one net line per net and corner (driver, pin
# count, load and its limit in fF, - where the driver has none) with one slew
# line per pin (slew and limit in ns); last an end line with the count of
# net lines. The file is renamed into place only when whole.
set output [open $loads_out.new w]
puts $output "database $loads_db"
puts $output "nets $nets_file"
puts $output "corner slow $slow_corner"
puts $output "corner fast $fast_corner"
foreach name $absent {
    puts $output "absent [string map {\\ {}} $name]"
}
set lines 0
foreach name $released {
    set net [string map {\\ {}} $name]
    foreach corner {slow fast} {
        lassign [net_load $net $corner] driver pins load
        set load_limit -
        set slews {}
        foreach check [net_limits $net $corner] {
            lassign $check kind pin value limit
            if {$kind eq "capacitance"} {
                if {$pin ne $driver} {
                    error "$net at the $corner corner: load limit on $pin, driver $driver"
                }
                set load_limit $limit
            } else {
                lappend slews "slew $net $corner $pin $value $limit"
            }
        }
        puts $output "net $net $corner $driver $pins $load $load_limit"
        foreach line $slews {
            puts $output $line
        }
        incr lines
    }
}
puts $output "end $lines"
close $output
file rename -force $loads_out.new $loads_out
puts "loads: [llength $released] released nets, [llength $absent] absent, written to $loads_out"
