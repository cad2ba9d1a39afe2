# ============================================================================
# downsize_overloaded_driver.tcl  Planted size-1 buffer on a heavy net
# ============================================================================
# Sourced by the downsizing report after its list is read: the data buffer
# of size 4 or more with the heaviest load becomes a buf_1 and joins the
# list, so the report must find it over its load bound.

set planted ""
set heaviest 0.0
set scene [sta::find_scene slow]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {__buf_(4|6|8|12|16)$} $master]} continue
    if {[dict exists $downsized [$inst getName]] || [$inst isDoNotTouch]} continue
    set net [output_net $inst]
    if {$net eq "" || [$net getSigType] ne "SIGNAL"} continue
    set load [[get_nets [timer_name [$net getName]]] capacitance $scene max]
    if {$load > $heaviest} {
        set heaviest $load
        set planted $inst
    }
}
if {$planted eq ""} {
    error "no data buffer of size 4 or more to plant the fault on"
}
set old [[$planted getMaster] getName]
replace_cell [timer_cell [$planted getName]] sky130_fd_sc_hd__buf_1
dict set downsized [$planted getName] [list $old sky130_fd_sc_hd__buf_1]
puts "planted: [string map {\\ {}} [$planted getName]] $old to buf_1 on [format %.1f [expr {$heaviest * 1e15}]] fF"
