# After the tree: SRAM clock pins (or their clock gates) back onto the register tree, the constraints
# again with the tree built, then repair.

# SRAM clock pins
# Each SRAM clock pin finds the nearest leaf net that drives flip-flops alone
# and comes from the SRAM's own clock net through buffers, so that it never
# lands behind a clock gate. A buffer of its own, driven from one level above
# the branch SRAM_CLOCK_LEAD_LEVELS buffers above that leaf, clocks it at about
# that branch's time without loading it. The SRAM is clocked about one buffer
# delay ahead of its write registers, which covers most of its 50 ps input
# hold, and its read data (218 ps after the clock) has time to spare.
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
    lassign $pin iterm root_name gated sram_pin
    set box [$sram_pin getBBox]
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
    # One level more, then a buffer of its own: the SRAM pin and its wire
    # would otherwise load the branch above the flops' leaf, and every
    # register under that branch would clock late (by 35 ps at the slow
    # corner, on the slice's valid flags at its ports).
    for {set level 0} {$level <= $::env(SRAM_CLOCK_LEAD_LEVELS)} {incr level} {
        set parent [clock_parent $best]
        if {$parent eq ""} {
            utl::error FLW 954 "clock tree: no branch $::env(SRAM_CLOCK_LEAD_LEVELS) levels above [$best getName]"
        }
        set best $parent
    }
    set sink [$iterm getInst]
    if {$gated} {
        # The SRAM's own clock gate takes the place of the buffer, at the
        # buffer's size and place, beside the SRAM's clock pin.
        $sink swapMaster [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
        $sink setLocation $x $y
        $sink setPlacementStatus PLACED
        $iterm connect $best
        utl::info FLW 952 [format "clock tree: %s (clock gate of an SRAM) joins %s as %s, %.1f um from the leaf's driver" \
            [$sink getName] [$best getName] $::env(SRAM_CLOCK_GATE) [ord::dbu_to_microns $best_distance]]
        continue
    }
    set name [string map {. _} [$sink getName]]_clock
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach buffer_pin [$buffer getITerms] {
        set mterm [$buffer_pin getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} {
            $buffer_pin connect $best
        } else {
            $buffer_pin connect $net
        }
    }
    $iterm connect $net
    utl::info FLW 952 [format "clock tree: %s joins %s by %s, %.1f um from the leaf's driver" \
        [$sink getName] [$best getName] $::env(SRAM_CLOCK_BUFFER) [ord::dbu_to_microns $best_distance]]
}

global_connect

# constraints with the tree built
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(SLICE_SDC)

# The wire from each scan input pin to the first flop of its chain has come out
# of routing over 20 ps slower at the fast corner than the placement estimate
# gives, so those flops carry a hold uncertainty of SCAN_IN_HOLD_UNCERTAINTY,
# in place of the SDC's, while the flow repairs.
set scan_in_clocks {}
foreach pin [get_fanout -from [get_ports scan_in*] -endpoints_only -flat] {
    lappend scan_in_clocks {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
}
set scan_in_clocks [lsort -unique $scan_in_clocks]
if {[llength $scan_in_clocks]} {
    set_clock_uncertainty -hold $::env(SCAN_IN_HOLD_UNCERTAINTY) $scan_in_clocks
}
puts "repair: [llength $scan_in_clocks] flops behind scan inputs at $::env(SCAN_IN_HOLD_UNCERTAINTY) ps of hold uncertainty"

# the data inputs' port buffers as delay cells
source $::env(FLOW_COMMON)/port_delay_cells.tcl

# Hold padding may take the kit's delay cells (HOLD_DELAY_CELLS), which the
# barred small sizes (*xp*) keep out of every other step: one of them gives the
# delay of two or three buffers.
if {$::env(HOLD_DELAY_CELLS) ne ""} {
    unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}

# SLVT on the setup paths that need it, before the hold repair
source $::env(FLOW_COMMON)/slvt_swap.tcl

# repair
repair_timing_helper
if {[llength $scan_in_clocks]} {
    unset_clock_uncertainty -hold $scan_in_clocks
}
detailed_placement
check_placement -verbose
