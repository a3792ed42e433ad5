# Picture of the area that ECO 1 changed: cells, and the wires of the nets
# named in PICTURE_NETS alone. PICTURE_LEFS, PICTURE_DEF, PICTURE_NETS,
# PICTURE_AREA (x0 y0 x1 y1 in um), PICTURE_RESOLUTION and PICTURE_PNG.
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Other signal wires hide the few that changed, so they are dropped from this
# session's copy.
set shown $::env(PICTURE_NETS)
foreach net [[ord::get_db_block] getNets] {
    if {[$net getName] ni $shown && ![$net isSpecial]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
