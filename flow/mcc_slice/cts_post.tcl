# After the tree: each SRAM clock pin joins the leaf net of the register tree
# whose buffer stands nearest to it, the constraints are read again now that
# the port budgets can follow the clock arrival, and timing is repaired. Only
# leaves that reach the SRAM's own clock net through buffers alone qualify, so
# that no SRAM lands behind a clock gate.
set block [ord::get_db_block]

proc clock_leaf_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return $net
        }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1 || [[$inst getMaster] isSequential]} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[[$iterm getInst] getMaster] isSequential]} {
            incr flops
        }
    }
    if {$driver eq "" || !$flops} continue
    set root [clock_leaf_root $net]
    if {$root ne ""} {
        lappend leaves [list $net [$root getName] {*}[$driver getLocation]]
    }
}

foreach pin $::sram_clock_pins {
    lassign $pin iterm root_name
    set box [$iterm getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set best [$block findNet $root_name]
    set best_distance ""
    foreach leaf $leaves {
        lassign $leaf net root leaf_x leaf_y
        if {$root ne $root_name} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
    utl::info FLW 952 "clock tree: [[$iterm getInst] getName] joins [$best getName]"
}

estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(SLICE_SDC)
repair_timing_helper
detailed_placement
check_placement -verbose
