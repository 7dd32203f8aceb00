# ==========================================================================
# picture.tcl  Layout picture of a final DEF
# ==========================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and routing; the supply grid and fill are left out, so that
# the floorplan can be seen and the picture stays small.
save_image -width 500 \
    -display_option [list "Instances/Physical/Fill cell" false] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
