# ============================================================================
# synth.tcl  gatesyn script for the xpic netlist
# ============================================================================
# Words on the command line set variables of flow/settings.tcl anew, as
# name=value (the Makefile passes the netlist and report paths).

source flow/settings.tcl
foreach word $argv {
    regexp {^([A-Za-z_]+)=(.*)$} $word whole name value
    set $name $value
}
set report_dir [file dirname $synth_netlist]
file mkdir $report_dir

set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The slow corner first, since it sets the units; the SRAM views last.
read_liberty $slow_lib
foreach lib $sram_libs {
    read_liberty $lib
}
set_dont_use $dont_use_synthesis

# Wire estimate from the process's layers rather than the library's wire load.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, and equal or constant ones stay, so
# that sign-off and the equivalence check pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n reg_rst_n}

# One tie cell for each constant port, so that the scan stitcher can free the
# scan outputs one by one.
set_tie_cells -high [list $tie_master HI] -low [list $tie_master LO] -per_port

# words_file asks for the design as read, in word-level cells beside the
# netlist's flip-flops, as a reference for eqcheck (tools/equiv.mk,
# equiv-eco-words). gatesyn wants the language's free values fixed on reading
# for it, so such a run is a trial and its netlist is not used.
set undefined_words {}
if {[info exists words_file] && $words_file ne ""} {
    set undefined_words [list -undefined fixed]
}
read_rtl -top $design {*}$undefined_words [lsort [glob $rtl_dir/*.sv]]
link_design

# Instantiated clock gates stay, even one whose enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc_func
# The choices file records how each operator was built. A later run on a
# changed RTL that names it in like_choices builds its operators the same way
# where they are unchanged: a reference closer to a layout made from this run
# (tools/equiv.mk, equiv-eco-like). The netlist of a run is the same with and
# without the report.
set build_options {}
if {[info exists like_choices] && $like_choices ne ""} {
    lappend build_options -like $like_choices
}
if {[info exists words_file] && $words_file ne ""} {
    lappend build_options -words $words_file
}
synthesize -effort high -stages $report_dir/stages {*}$build_options
report_choices > $report_dir/choices.txt

report_results                > $report_dir/results.rpt
report_cell_usage             > $report_dir/cells.rpt
report_estimate               > $report_dir/estimate.rpt
report_checks -path_count 20  > $report_dir/paths.rpt
report_check_types -violators > $report_dir/checks.rpt
write_netlist $synth_netlist
