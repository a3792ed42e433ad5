# Landing SRAMs on the west and east edges, flush with the spine-side (south)
# edge and facing each other, so that both pin edges look at the write path in
# the middle. Buffer 0 goes west (MY), buffer 1 east (R0).

set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [list [$inst getName] $inst]
    }
}
if {[llength $srams] != 2} {
    utl::error FLW 921 "macro placement: expected two SRAMs, found [llength $srams]"
}
lassign [lsort -index 0 $srams] west east

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set sram_width [ord::dbu_to_microns [[[lindex $east 1] getMaster] getWidth]]

# Through odb, since the SRAMs stand one row below the core (see config.mk).
set west_inst [lindex $west 1]
$west_inst setOrient MY
$west_inst setLocation 0 0
set east_inst [lindex $east 1]
$east_inst setOrient R0
$east_inst setLocation [ord::microns_to_dbu [expr {$die_width - $sram_width}]] 0
foreach inst [list $west_inst $east_inst] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    utl::info FLW 922 "macro placement: [$inst getName] [$inst getOrient] at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]])"
}
