# SLVT on the setup paths that need it. Sourced after the clock tree and the
# constraints are read again, before timing repair, so that the hold repair at
# the fast corner sees the faster cells. The SLVT cells are loaded in every
# step and barred (DONT_USE_CELLS) in all but this one.
#
# Each round times the design, takes every setup endpoint below
# SLVT_SWAP_MARGIN (ps), and gives each LVT or RVT cell on their worst paths a
# score: the delay that its arc is expected to lose in SLVT (SLVT_SWAP_GAIN,
# the fraction that the kit's tables give at the slow corner), summed over the
# endpoints whose path runs through it, each counted up to what that endpoint
# still needs. The cells with the highest score per cell swapped are swapped,
# up to SLVT_SWAP_STEP percent of the candidates a round, and the next round
# times the result. It stops when no endpoint is below the margin, when a round
# gains nothing, after SLVT_SWAP_ROUNDS rounds, or at SLVT_SWAP_MAX_SHARE
# percent of the level's standard cells. Clock tree buffers and cells held
# dont_touch are left alone; a clock gate or register is a candidate only as
# the endpoint of a path, for its setup time.

set slvt_margin [expr {[info exists ::env(SLVT_SWAP_MARGIN)] ? $::env(SLVT_SWAP_MARGIN) : 0.0}]
set slvt_gain [expr {[info exists ::env(SLVT_SWAP_GAIN)] ? $::env(SLVT_SWAP_GAIN) : 0.15}]
set slvt_rounds [expr {[info exists ::env(SLVT_SWAP_ROUNDS)] ? $::env(SLVT_SWAP_ROUNDS) : 20}]
set slvt_step [expr {[info exists ::env(SLVT_SWAP_STEP)] ? $::env(SLVT_SWAP_STEP) : 25}]
set slvt_max_share [expr {[info exists ::env(SLVT_SWAP_MAX_SHARE)] ? $::env(SLVT_SWAP_MAX_SHARE) : 15}]

proc slvt_twin_name {master} {
    if {[regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin]} {
        return $twin
    }
    return ""
}

proc slvt_share {block} {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    list $cells $slvt
}

# a cell whose output drives a clock (tree buffers, clock gates) is left alone
proc slvt_on_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return [string match *ICG* [[$inst getMaster] getName]]
}

set slvt_block [ord::get_db_block]

# The placement's repair rebuilds cones of logic from cells that the bar does
# not keep out (small sizes and SLVT alike): its SLVT cells go back to LVT,
# so that every SLVT cell is one that this step chose.
set slvt_returned 0
foreach inst [$slvt_block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} lvt]} continue
    set master [[ord::get_db] findMaster $lvt]
    if {$master eq "NULL"} {
        regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_R} lvt
        set master [[ord::get_db] findMaster $lvt]
    }
    if {$master eq "NULL"} {
        utl::error FLW 971 "slvt swap: no LVT or RVT twin of [$inst getName] ($name)"
    }
    replace_cell [$inst getName] $lvt
    incr slvt_returned
}
puts "slvt swap: $slvt_returned SLVT cells of earlier steps returned to LVT or RVT"
lassign [slvt_share $slvt_block] slvt_cells slvt_count
set slvt_limit [expr {int($slvt_cells * $slvt_max_share / 100.0)}]
set slvt_swapped 0
set slvt_before [worst_slack -max]
set slvt_previous $slvt_before
puts [format "slvt swap: %d cells, %d SLVT, at most %d (%.0f%%); worst setup slack %.1f ps, margin %.1f ps" \
    $slvt_cells $slvt_count $slvt_limit $slvt_max_share $slvt_before $slvt_margin]

for {set round 1} {$round <= $slvt_rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $slvt_margin -sort_by_slack]
    if {![llength $ends]} {
        puts "slvt swap: round $round, no endpoint below the margin"
        break
    }
    set score [dict create]
    foreach end $ends {
        set need [expr {$slvt_margin - [get_property $end slack]}]
        set previous ""
        set gains {}
        foreach point [get_property $end points] {
            if {[catch {get_property $point pin} pin]} continue
            set arrival [get_property $point arrival]
            if {$arrival eq ""} continue
            if {$previous ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                set name [get_full_name [get_cells -of_objects $pin]]
                set inst [$slvt_block findInst $name]
                if {$inst ne "NULL" && ![$inst isDoNotTouch] && ![slvt_on_clock $inst]} {
                    set twin [slvt_twin_name [[$inst getMaster] getName]]
                    if {$twin ne "" && [[ord::get_db] findMaster $twin] ne "NULL"} {
                        lappend gains $name [expr {($arrival - $previous) * $slvt_gain}]
                    }
                }
            }
            set previous $arrival
        }
        # The endpoint's own cell: a clock gate's enable setup falls from 46 ps
        # in LVT to 39 in SLVT (ICGx5 at SS), a register's setup a little.
        set end_pin [get_property $end endpoint]
        if {![get_property $end_pin is_port]} {
            set name [get_full_name [get_cells -of_objects $end_pin]]
            set inst [$slvt_block findInst $name]
            if {$inst ne "NULL" && ![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
                set twin [slvt_twin_name [[$inst getMaster] getName]]
                if {$twin ne "" && [[ord::get_db] findMaster $twin] ne "NULL"} {
                    set gain [expr {[string match ICG* [[$inst getMaster] getName]] ? 7.0 : 3.0}]
                    lappend gains $name $gain
                }
            }
        }
        # each cell's share of what this endpoint still needs
        set total 0.0
        foreach {name gain} $gains {
            set total [expr {$total + $gain}]
        }
        if {$total <= 0} continue
        set scale [expr {min(1.0, $need / $total)}]
        foreach {name gain} $gains {
            set add [expr {$gain * $scale}]
            if {[dict exists $score $name]} {
                set add [expr {$add + [dict get $score $name]}]
            }
            dict set score $name $add
        }
    }
    if {![dict size $score]} {
        puts "slvt swap: round $round, [llength $ends] endpoints below the margin, no cell left to swap"
        break
    }
    set ranked [lsort -real -decreasing -stride 2 -index 1 $score]
    set take [expr {max(1, int([dict size $score] * $slvt_step / 100.0))}]
    set room [expr {$slvt_limit - $slvt_count}]
    if {$room <= 0} {
        puts "slvt swap: round $round, at the share limit"
        break
    }
    set take [expr {min($take, $room)}]
    set done 0
    foreach {name value} $ranked {
        if {$done >= $take} break
        set inst [$slvt_block findInst $name]
        set twin [[ord::get_db] findMaster [slvt_twin_name [[$inst getMaster] getName]]]
        replace_cell $name [$twin getName]
        incr done
    }
    incr slvt_count $done
    incr slvt_swapped $done
    set worst [worst_slack -max]
    puts [format "slvt swap: round %d, %d endpoints below the margin, %d cells scored, %d swapped; worst setup slack %.1f ps" \
        $round [llength $ends] [dict size $score] $done $worst]
    if {$worst <= $slvt_previous && $done == 0} {
        puts "slvt swap: round $round gained nothing"
        break
    }
    set slvt_previous $worst
}
lassign [slvt_share $slvt_block] slvt_cells slvt_count
puts [format "slvt swap: %d cells swapped; %d of %d cells SLVT (%.2f%%); worst setup slack %.1f ps (%.1f before)" \
    $slvt_swapped $slvt_count $slvt_cells [expr {100.0 * $slvt_count / $slvt_cells}] [worst_slack -max] $slvt_before]
