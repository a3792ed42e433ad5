# After the tree: SRAM clock pins back onto the register tree, the constraints
# again with the tree built, then repair.

# SRAM clock pins
# Each SRAM clock pin finds the nearest leaf net that drives flip-flops alone
# and comes from the SRAM's own clock net through buffers, so that it never
# lands behind a clock gate. It then joins the branch SRAM_CLOCK_LEAD_LEVELS
# buffers above that leaf. The SRAM is clocked about one buffer delay ahead of
# its write registers, which covers most of its 50 ps input hold, and its read
# data (218 ps after the clock) has time to spare.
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
        if {![get_property [get_cells [$inst getName]] is_buffer]} {
            return ""
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input $iterm
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc clock_parent {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    return [$input getNet]
                }
            }
        }
    }
    return ""
}

proc flop_leaf {net} {
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set cell [get_cells [[$iterm getInst] getName]]
        if {![get_property $cell is_sequential] || [get_property $cell is_clock_gate] || [get_property $cell is_memory]} {
            return 0
        }
        incr flops
    }
    return [expr {$flops > 0}]
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![get_property [get_cells [$driver getName]] is_buffer] || ![flop_leaf $net]} continue
    set root [clock_leaf_root $net]
    if {$root ne ""} {
        lappend leaves [list $net [$root getName] {*}[$driver getLocation]]
    }
}

foreach pin $::sram_clock_pins {
    lassign $pin iterm root_name
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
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
    if {$best eq ""} {
        utl::error FLW 953 "clock tree: no flip-flop leaf of $root_name for [[$iterm getInst] getName]"
    }
    for {set level 0} {$level < $::env(SRAM_CLOCK_LEAD_LEVELS)} {incr level} {
        set parent [clock_parent $best]
        if {$parent eq ""} break
        set best $parent
    }
    $iterm connect $best
    utl::info FLW 952 [format "clock tree: %s joins %s, %.1f um from its driver" \
        [[$iterm getInst] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# constraints with the tree built
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(SLICE_SDC)

# repair
repair_timing_helper
detailed_placement
check_placement -verbose
