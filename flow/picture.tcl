# ============================================================================
# picture.tcl  Picture of the placed xpic for the documents
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $place_def

# Cells and macros without the supply rails, which would cover them
file mkdir [file dirname $::env(PICTURE)]
save_image -width 1000 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE)
