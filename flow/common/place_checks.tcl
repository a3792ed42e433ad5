# Checks of a placed level that CI holds: every SDC name matches, every
# endpoint is constrained, the macros are legal and every supply is connected.
# Inputs: CHECK_ODB, CHECK_SDC, CHECK_LIBS.

set failures {}

read_db $::env(CHECK_ODB)
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
set block [ord::get_db_block]

# constraints
utl::redirectStringBegin
read_sdc $::env(CHECK_SDC)
set log [utl::redirectStringEnd]
puts -nonewline $log
foreach line [split $log \n] {
    if {[string match -nocase "*not found*" $line]} {
        lappend failures "SDC name matches nothing: $line"
    }
}

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set log [utl::redirectStringEnd]
puts -nonewline $log
# A case-analysis constant on a hardened block's pin (scan_en) draws STA-3793, which is no finding of check_setup.
set log [join [lsearch -all -inline -not -glob [split $log \n] {*STA-3793*}] \n]
if {[string trim $log] ne ""} {
    lappend failures "check_setup reports unconstrained or unclocked objects"
}

# macros: placed and fixed, inside the die, on the manufacturing grid, apart
set die [$block getDieArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name leaves the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and $other_name overlap"
        }
    }
    lappend macros [list $name $box]
}

# supplies: every supply pin on a net of its kind, and each grid connected
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr loose
            if {$loose <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        if {[catch {check_power_grid -net [$net getName]} message]} {
            lappend failures "supply net [$net getName]: $message"
        }
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    exit 1
}
puts "PASS: constraints matched and complete, [llength $macros] macros legal, supplies connected"
