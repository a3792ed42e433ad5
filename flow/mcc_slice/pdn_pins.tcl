# The grid reaches the die edge on its M1 and M2 rails too (and on an M5 strap
# that fills a channel), and those shapes become block pins as well. The top
# joins the slice on M6 only, so only the M6 shapes stay pins.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $::env(SLICE_SUPPLY_PIN_LAYER)} {
                odb::dbBox_destroy $box
                incr removed
            }
        }
    }
}
utl::info FLW 941 "supply pins: $removed shapes off $::env(SLICE_SUPPLY_PIN_LAYER) removed"
