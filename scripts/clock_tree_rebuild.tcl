# Rebuild a placed level's clock tree with the flow's settings, to find what
# in the placement sets its size: as placed, or with the registers and clock
# gates whose names match REBUILD_MATCH first moved to their places in another
# placed database (REBUILD_REF_ODB, for example the same level of an earlier
# release). Only the tree builder runs; nothing is written.
# Inputs: REBUILD_ODB, REBUILD_SDC, REBUILD_SLOW_LIBS, REBUILD_FAST_LIBS,
# REBUILD_RC, REBUILD_PRE (the flow's hook before the tree), REBUILD_ARGS (the
# flow's tree arguments), PLATFORM_DIR; optional REBUILD_POS and
# REBUILD_MATCH. With REBUILD_WRITE_POS, the session only reads REBUILD_REF_ODB
# and writes its registers' and clock gates' places to that file, which a
# second session reads (REBUILD_POS): one session holds one database.
# Used by make clock-tree-trace (mk/analysis.mk).

proc rebuild_is_moved {master} {
    return [regexp {^(ICG|SDF|DFF)} $master]
}

if {[info exists ::env(REBUILD_WRITE_POS)] && $::env(REBUILD_WRITE_POS) ne ""} {
    read_db $::env(REBUILD_REF_ODB)
    set out [open $::env(REBUILD_WRITE_POS) w]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[rebuild_is_moved [[$inst getMaster] getName]]} {
            puts $out [list [regsub -all {\\} [$inst getName] {}] {*}[$inst getLocation]]
            incr count
        }
    }
    close $out
    puts "clock tree rebuild: places of $count registers and clock gates of $::env(REBUILD_REF_ODB) written"
    exit
}

define_corners slow fast
foreach lib $::env(REBUILD_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(REBUILD_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(REBUILD_ODB)
read_sdc $::env(REBUILD_SDC)
set block [ord::get_db_block]

set pos_file [expr {[info exists ::env(REBUILD_POS)] ? $::env(REBUILD_POS) : ""}]
if {$pos_file ne ""} {
    if {![info exists ::env(REBUILD_MATCH)] || $::env(REBUILD_MATCH) eq ""} {
        error "clock tree rebuild: REBUILD_POS is set without REBUILD_MATCH"
    }
    set places [dict create]
    set in [open $pos_file]
    while {[gets $in line] >= 0} {
        if {[llength $line] != 3} {
            error "clock tree rebuild: unreadable line in $pos_file: $line"
        }
        dict set places [lindex $line 0] [lrange $line 1 2]
    }
    close $in
    set moved 0
    set missing 0
    foreach inst [$block getInsts] {
        if {![rebuild_is_moved [[$inst getMaster] getName]]} continue
        set name [regsub -all {\\} [$inst getName] {}]
        if {![regexp -- $::env(REBUILD_MATCH) $name]} continue
        if {![dict exists $places $name]} {
            incr missing
            continue
        }
        $inst setLocation {*}[dict get $places $name]
        incr moved
    }
    if {$moved == 0} {
        error "clock tree rebuild: no register or clock gate matches $::env(REBUILD_MATCH) in both databases"
    }
    puts "clock tree rebuild: $moved registers and clock gates matching $::env(REBUILD_MATCH) moved to their places in the reference; $missing matching ones have no place there"
} else {
    puts "clock tree rebuild: as placed"
}

source $::env(REBUILD_RC)
source $::env(REBUILD_PRE)
set before [llength [$block getInsts]]
repair_clock_inverters
clock_tree_synthesis {*}$::env(REBUILD_ARGS)
set added [expr {[llength [$block getInsts]] - $before}]
puts "clock tree rebuild: $added clock buffers added"
source [file join [file dirname [info script]] clock_tree_census.tcl]
clock_tree_census 6
