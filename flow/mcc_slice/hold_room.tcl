# Room for the hold buffers of the SRAM inputs, beside each pin edge outside
# the row keep-out. Global placement fills these strips to a lower density
# only. The strips are removed again after global placement, since the end
# caps of the rows stand inside them and detailed placement refuses fixed
# cells under a blockage.

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set edges {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set west [ord::dbu_to_microns [$box xMin]]
    set east [ord::dbu_to_microns [$box xMax]]
    set top [ord::dbu_to_microns [$box yMax]]
    # the pin edge faces the middle of the slice
    if {$west < $die_width - $east} {
        lappend edges [list east $east $top]
    } else {
        lappend edges [list west $west $top]
    }
}

set keep_out $::env(SRAM_KEEP_OUT)
set strip $::env(SRAM_HOLD_STRIP)
foreach edge $edges {
    lassign $edge side x top
    set top [expr {$top + $keep_out}]
    if {$side eq "east"} {
        set region [list [expr {$x + $keep_out}] 0 [expr {$x + $keep_out + $strip}] $top]
    } else {
        set region [list [expr {$x - $keep_out - $strip}] 0 [expr {$x - $keep_out}] $top]
    }
    create_blockage -region $region -max_density $::env(SRAM_HOLD_DENSITY)
}
