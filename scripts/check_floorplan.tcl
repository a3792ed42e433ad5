# Holds a placed slice and its flow settings to the floorplan and scan targets.
# Inputs: CHECK_DEF (the design), CHECK_VARS (the flow's settings as Tcl),
# CHECK_LEFS, and CHECK_PARTS: utilization (read after global placement),
# layout (read after placement), or both, the default.
# Run by openroad; prints one line per check and exits 1 on any failure.

# targets of the specification
# The outline was derived at RTL freeze from the placed cell area at 50%; a
# slice rehardened since (release 1.2's recovery) is held to at most 56%.
set target_utilization 50.0
set rehardened_utilization_limit 56.0
set top_layer M6
set supply_layer M6
set pin_layer M5
set core_side north
set spine_side south
set spine_patterns {beat_* lookup_* release_* clk rst_n scan_*}
set slvt_share_limit 25.0
set core_patterns {core_*}
set centre_margin_um 2.0

set failures 0
proc report {ok text} {
    upvar #0 failures failures
    if {$ok} {
        puts "PASS: $text"
    } else {
        puts "FAIL: $text"
        incr failures
    }
}

foreach name {CHECK_DEF CHECK_VARS CHECK_LEFS} {
    if {![info exists ::env($name)]} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
foreach file [list $::env(CHECK_DEF) $::env(CHECK_VARS)] {
    if {![file readable $file]} {
        puts "FAIL: $file cannot be read"
        exit 1
    }
}
set parts [expr {[info exists ::env(CHECK_PARTS)] ? $::env(CHECK_PARTS) : "utilization layout"}]

# the flow's settings, read into a dictionary of their own
set settings [dict create]
set source [open $::env(CHECK_VARS)]
foreach line [split [read $source] \n] {
    if {[regexp {^set env\((\w+)\) "(.*)"$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $source
proc setting {name} {
    upvar #0 settings settings
    if {![dict exists $settings $name]} {
        puts "FAIL: the flow settings lack $name"
        exit 1
    }
    return [dict get $settings $name]
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}

read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# utilization, after global placement with scan flops
if {"utilization" in $parts} {
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set macro_area 0.0
    set cell_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]] && ![string match FILLER* [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    set cell_um2 [expr {$cell_area / $dbu / $dbu}]
    report [expr {[setting SLICE_UTILIZATION] == $target_utilization}] \
        "the outline is sized for [setting SLICE_UTILIZATION]% utilization (target $target_utilization%)"
    report [expr {$utilization <= $rehardened_utilization_limit}] \
        [format "utilization %.1f%% (%d cells, %.0f um2, over the core less the macros), at most %.0f%% for a rehardened slice; the outline comes from SLICE_CELL_AREA %s at %s%%" \
            $utilization $cells $cell_um2 $rehardened_utilization_limit [setting SLICE_CELL_AREA] [setting SLICE_UTILIZATION]]
}

if {"layout" ni $parts} {
    puts "floorplan check: [expr {$failures ? "$failures failed" : "all passed"}]"
    exit [expr {$failures > 0}]
}
set die [$block getDieArea]

# threshold voltages: SLVT cells at most a quarter of the standard cells
set standard 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr standard
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {$standard ? 100.0 * $slvt / $standard : 0.0}]
report [expr {$share <= $slvt_share_limit}] [format "SLVT %.1f%% of %d cells (limit %.0f%%)" $share $standard $slvt_share_limit]

# routing layers
report [expr {[setting MAX_ROUTING_LAYER] eq $top_layer}] "signals route up to [setting MAX_ROUTING_LAYER] (target $top_layer)"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# macros: flush with the spine-side edge, west MY and east R0, pins facing the middle
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
report [expr {[llength $macros] == 2}] "[llength $macros] SRAMs (target 2)"
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set orient [$inst getOrient]
    if {[$box xMin] == [$die xMin]} {
        report [expr {$orient eq "MY"}] "$name on the west edge is $orient (target MY, pins facing east)"
    } elseif {[$box xMax] == [$die xMax]} {
        report [expr {$orient eq "R0"}] "$name on the east edge is $orient (target R0, pins facing west)"
    } else {
        report 0 "$name stands on neither side edge"
    }
    report [expr {[$box yMin] == [$die yMin]}] "$name is flush with the spine-side (south) edge"
}

# keep-outs: no row and no standard cell within the keep-out of a macro
set keep_out [expr {round([setting SRAM_KEEP_OUT] * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set zone [$macro getBBox]
        if {[$box xMax] > [$zone xMin] - $keep_out && [$box xMin] < [$zone xMax] + $keep_out &&
            [$box yMax] > [$zone yMin] - $keep_out && [$box yMin] < [$zone yMax] + $keep_out} {
            incr intruders
        }
    }
}
report [expr {$intruders == 0}] "$intruders cells within [setting SRAM_KEEP_OUT] um of an SRAM"
set rows_inside 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        set zone [$macro getBBox]
        if {[$box xMax] > [$zone xMin] - $keep_out && [$box xMin] < [$zone xMax] + $keep_out &&
            [$box yMax] > [$zone yMin] - $keep_out && [$box yMin] < [$zone yMax] + $keep_out} {
            incr rows_inside
        }
    }
}
report [expr {$rows_inside == 0}] "$rows_inside rows within the SRAM keep-outs"

# pins: sides, layers, centring and bus order
proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return $box
        }
    }
    return ""
}
set groups [dict create core {} spine {}]
set misplaced {}
set bad_layer {}
set supply_pins 0
set supply_bad {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [pin_box $bterm]
    if {$box eq ""} {
        lappend misplaced "$name (unplaced)"
        continue
    }
    set layer [[$box getTechLayer] getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        incr supply_pins
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                if {[[$shape getTechLayer] getName] ne $supply_layer} {
                    lappend supply_bad "$name on [[$shape getTechLayer] getName]"
                }
            }
        }
        continue
    }
    if {$layer ne $pin_layer} {
        lappend bad_layer "$name on $layer"
    }
    set side ""
    if {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    }
    set group ""
    foreach pattern $core_patterns {
        if {[string match $pattern $name]} {
            set group core
        }
    }
    foreach pattern $spine_patterns {
        if {[string match $pattern $name]} {
            set group spine
        }
    }
    if {$group eq ""} {
        lappend misplaced "$name (no group)"
        continue
    }
    set wanted [expr {$group eq "core" ? $core_side : $spine_side}]
    if {$side ne $wanted} {
        lappend misplaced "$name ($side, not $wanted)"
    }
    dict lappend groups $group [list $name [expr {([$box xMin] + [$box xMax]) / 2}]]
}
report [expr {![llength $misplaced]}] "signal pins on their sides: core on $core_side, spine on $spine_side[expr {[llength $misplaced] ? "; [lrange $misplaced 0 4]" : ""}]"
report [expr {![llength $bad_layer]}] "signal pins on $pin_layer[expr {[llength $bad_layer] ? "; [lrange $bad_layer 0 4]" : ""}]"
report [expr {$supply_pins > 0 && ![llength $supply_bad]}] "$supply_pins supply pins, all on $supply_layer[expr {[llength $supply_bad] ? "; [lrange $supply_bad 0 4]" : ""}]"

set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
dict for {group pins} $groups {
    if {![llength $pins]} {
        report 0 "no $group pins"
        continue
    }
    set xs [lmap pin $pins {lindex $pin 1}]
    set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set offset [expr {abs($centre - $middle) / $dbu}]
    report [expr {$offset <= $centre_margin_um}] [format "%s pins centred within %.2f um of the middle (limit %.1f)" $group $offset $centre_margin_um]

    set buses [dict create]
    foreach pin $pins {
        lassign $pin name x
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus index]} {
            dict lappend buses $bus [list $index $x]
        }
    }
    set disordered {}
    dict for {bus bits} $buses {
        set previous ""
        foreach bit [lsort -integer -index 0 $bits] {
            set x [lindex $bit 1]
            if {$previous ne "" && $x <= $previous} {
                lappend disordered $bus
                break
            }
            set previous $x
        }
    }
    report [expr {![llength $disordered]}] "$group buses in bit order from west to east[expr {[llength $disordered] ? "; $disordered" : ""}]"
}

# scan: every flop a scan flop, on one chain of its clock, chains balanced
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc is_repeater {inst} {
    set ins 0
    set outs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            incr outs
        } elseif {[$iterm isInputSignal]} {
            incr ins
        }
    }
    return [expr {$ins == 1 && $outs == 1 && ![[$inst getMaster] isSequential]}]
}
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next "NULL"
        foreach pin {CLK A} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        set net $next
    }
    return ""
}
# scan inputs reached from a net, through buffers and inverters
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    set ports {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDF} [[$inst getMaster] getName]]} {
                lappend found $inst
            } elseif {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return [list $found $ports]
}

set plain {}
set scan_flops [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set type [$master getName]
    if {[regexp {^SDF} $type]} {
        dict set scan_flops [$inst getName] [clock_port [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(DFF|ASYNC)} $type]} {
        lappend plain [$inst getName]
    }
}
report [expr {![llength $plain]}] "[dict size $scan_flops] scan flops, [llength $plain] flops without scan[expr {[llength $plain] ? "; [lrange $plain 0 4]" : ""}]"

set sync_first [expr {[dict exists $settings SCAN_SYNC_FIRST] ? [dict get $settings SCAN_SYNC_FIRST] : ""}]
set on_chain [dict create]
set lengths [dict create]
foreach chain [setting SCAN_CHAINS] {
    lassign [split $chain :] scan_in scan_out clock
    set port [$block findBTerm $scan_in]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        report 0 "chain $scan_in: no net on the port"
        continue
    }
    set net [$port getNet]
    set length 0
    set foreign 0
    set last ""
    set ended ""
    while {1} {
        lassign [scan_loads $net] loads ports
        if {$scan_out in $ports} {
            set ended $scan_out
        }
        if {[llength $loads] != 1} {
            break
        }
        set inst [lindex $loads 0]
        set name [$inst getName]
        if {[dict exists $on_chain $name]} {
            break
        }
        dict set on_chain $name $scan_in
        incr length
        if {[dict get $scan_flops $name] ne $clock} {
            incr foreign
        }
        set last $name
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    report [expr {$ended eq $scan_out && $length > 0}] "chain $scan_in to $scan_out through $length flops"
    report [expr {$foreign == 0}] "chain $scan_in holds $foreign flops of another clock than $clock"
    if {$sync_first ne ""} {
        report [expr {![string match $sync_first $last]}] "chain $scan_in does not end on a synchronizer's first stage"
    }
    dict lappend lengths $clock $length
}
set off_chain [expr {[dict size $scan_flops] - [dict size $on_chain]}]
report [expr {$off_chain == 0}] "$off_chain scan flops on no chain"
dict for {clock counts} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    report [expr {$spread <= 1}] "chains of $clock balanced: lengths $counts"
}

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
