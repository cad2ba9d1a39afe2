# ============================================================================
# equiv_netlist.tcl  Netlist copy for the equivalence check
# ============================================================================
# Usage: tclsh tools/equiv_netlist.tcl IN OUT PORTS [EDIT]
# The named outputs of the top module become internal wires. EDIT, a Tcl
# file, is sourced with the netlist text in the variable text and may change
# it through invert_input.

lassign $argv in_file out_file ports edit_file

set channel [open $in_file]
set text [read $channel]
close $channel

# ----------------------------------------------------------------------------
# Ports taken off
# ----------------------------------------------------------------------------

# The header runs from the first "module" to its first ");".
if {![regexp -indices {module\s+[^\s(]+\s*\(([^;]*?)\);} $text header list]} {
    error "$in_file: no module header"
}
foreach port $ports {
    set names [string range $text {*}$list]
    set kept [lsearch -all -inline -not -exact [lmap name [split $names ,] {string trim $name}] $port]
    if {[llength $kept] == [llength [split $names ,]]} {
        error "$in_file: port $port is not in the module header"
    }
    set text [string replace $text {*}$list "[join $kept ",\n    "]"]
    regexp -indices {module\s+[^\s(]+\s*\(([^;]*?)\);} $text header list

    set pattern "\n\\s*output\\s+(\\\[\[^\\\]\]*\\\]\\s*)?$port\\s*;"
    if {![regexp -indices $pattern $text declaration range]} {
        error "$in_file: no output declaration of $port"
    }
    set width [expr {[lindex $range 0] < 0 ? "" : [string range $text {*}$range]}]
    # A text that declares the port's wire as well (gatesyn's word-level
    # reference) keeps that declaration alone.
    if {[regexp "\n\\s*wire\\s+(\\\[\[^\\\]\]*\\\]\\s*)?$port\\s*;" $text]} {
        set text [string replace $text {*}$declaration ""]
    } else {
        set text [string replace $text {*}$declaration "\n wire $width$port;"]
    }
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Puts an inverter into one input pin of the instance whose name starts with
# prefix, which must be unique.
proc invert_input {prefix pin} {
    upvar #0 text text
    set escaped [string map {\\ \\\\ . \\. \[ \\\[ \] \\\] $ \\$} $prefix]
    set starts [regexp -all -indices -inline "\n\\s*\[A-Za-z0-9_\]+\\s+\\\\?$escaped\[^\\s(\]*\\s*\\(" $text]
    if {[llength $starts] != 1} {
        error "[llength $starts] instances match $prefix"
    }
    set start [lindex $starts 0 0]
    set end   [string first ";" $text $start]
    set body  [string range $text $start $end]

    # A net name is plain, or escaped and closed by a space.
    if {![regexp -indices "\\.$pin\\(\\s*(\\\\\\S+ |\[^)\\s\]+)\\s*\\)" $body connection net]} {
        error "$prefix has no pin $pin"
    }
    set net_name [string range $body {*}$net]
    set body [string replace $body {*}$net equiv_edit_$pin]
    set cell "\n wire equiv_edit_$pin;\n sky130_fd_sc_hd__inv_1 equiv_edit_inverter (.A($net_name),\n    .Y(equiv_edit_$pin));"
    set text [string replace $text $start $end "$cell$body"]
}

if {$edit_file ne ""} {
    source $edit_file
}

set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
