foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set width 900
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}

# cells and srams over the grid, without the rails that would hide them
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    $::env(IMAGE)
