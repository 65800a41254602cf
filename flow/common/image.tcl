foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# cells and srams over the grid, without the rails that would hide them
save_image -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    $::env(IMAGE)
