# ==========================================================================
# picture.tcl  Layout picture of a final DEF
# ==========================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and routing; the supply grid and fill are left out, so that
# the floorplan can be seen and the picture stays small.
set picture $::env(PICTURE_PNG)
file delete -force $picture
save_image -width 500 \
    -display_option [list "Instances/Physical/Fill cell" false] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $picture

# A picture that can't be written is only a warning (GUI-0078).
if {![file exists $picture] || [file size $picture] == 0} {
    error "no picture written to $picture"
}
