# Picture of a layout from its DEF: PICTURE_LEFS, PICTURE_DEF, PICTURE_PNG and
# optionally PICTURE_RESOLUTION (um per pixel).
# The supply nets are left out, so that the cells show.
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
