# A small picture of a placed or routed level, with the cells and the wires and straps on M5 and M6.
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
save_image -width $::env(WIDTH) \
    -display_option {Layers/M1 false} -display_option {Layers/M2 false} -display_option {Layers/M3 false} \
    -display_option {Layers/M4 false} -display_option {Layers/M7 false} -display_option {Layers/M8 false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE)
