# Picture of a layout from its DEF: PICTURE_LEFS, PICTURE_DEF, PICTURE_PNG.
# The supply nets are left out, so that the cells show.
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
