foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# cells, macros and pins over the grid, without the rails that would hide
# them; at a quarter micron a pixel the top's cells are still drawn
save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    $::env(IMAGE)
