# ============================================================================
# routed_picture.tcl  Picture of the routed xpic for the documents
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $final_def

# Signal wiring over the cells and macros; the supply straps and rails would
# cover it.
file mkdir [file dirname $::env(PICTURE)]
save_image -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE)
