# Scan chain stitching by location, run after global placement.
# SCAN_CHAINS lists each chain as scan_in:scan_out:clock_port. The scan flops
# of one clock are shared out among its chains in strips from west to east,
# and each chain runs up and down columns of about SCAN_COLUMN_UM, an even
# number of them, so that it starts and ends at the south edge. A chain may not
# end on a flop that SCAN_SYNC_FIRST matches (a synchronizer's first stage).

set block [ord::get_db_block]

proc scan_clock_source {net} {
    # Follow a clock net back through buffers, inverters and clock gates to its port.
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input ""
        foreach pin {CLK A} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set input $iterm
                break
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 911 "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# scan flops by clock port
set domains {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    if {![$inst isPlaced]} {
        utl::error FLW 912 "scan stitch: [$inst getName] is not placed"
    }
    set clock [scan_clock_source [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        utl::error FLW 913 "scan stitch: no clock port found for [$inst getName]"
    }
    dict lappend domains $clock $inst
}

# chains by clock port
set chains {}
foreach chain $::env(SCAN_CHAINS) {
    lassign [split $chain :] scan_in scan_out clock
    dict lappend chains $clock [list $scan_in $scan_out]
}
dict for {clock flops} $domains {
    if {![dict exists $chains $clock]} {
        utl::error FLW 914 "scan stitch: [llength $flops] scan flops on $clock, which has no chain"
    }
}

set column_pitch [ord::microns_to_dbu $::env(SCAN_COLUMN_UM)]
set sync_first [expr {[info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : ""}]

dict for {clock ports} $chains {
    set flops {}
    if {[dict exists $domains $clock]} {
        foreach inst [dict get $domains $clock] {
            lassign [$inst getLocation] x y
            lappend flops [list $x $y $inst]
        }
    }
    set flops [lsort -integer -index 0 $flops]
    set count [llength $ports]
    set total [llength $flops]

    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $ports $index] scan_in scan_out
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        set strip [lrange $flops $first $last]
        if {![llength $strip]} {
            utl::error FLW 915 "scan stitch: chain $scan_in has no flops"
        }

        # columns of the strip, up and down in turn
        set west [lindex $strip 0 0]
        set east [lindex $strip end 0]
        set columns [expr {max(2, int(ceil(double($east - $west + 1) / $column_pitch)))}]
        if {$columns % 2} {
            incr columns
        }
        set width [expr {double($east - $west + 1) / $columns}]
        set keyed {}
        foreach flop $strip {
            lassign $flop x y inst
            set column [expr {min($columns - 1, int(($x - $west) / $width))}]
            set key [expr {$column % 2 ? -$y : $y}]
            lappend keyed [list $column $key [$inst getName] $inst]
        }
        set order {}
        foreach flop [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
            lappend order [lindex $flop 3]
        }

        # the chain must not end on a synchronizer's first stage
        if {$sync_first ne "" && [llength $order] > 1} {
            set end [lindex $order end]
            if {[string match $sync_first [$end getName]]} {
                set order [lreplace $order end-1 end $end [lindex $order end-1]]
            }
        }

        # stitch
        set net [scan_port_net $block $scan_in]
        foreach inst $order {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $net
            set qn [$inst findITerm QN]
            set net [$qn getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                $qn connect $net
            }
        }

        # The scan output leaves its tie cell for a buffer of its own on the
        # last flop, placed at the port, since every port needs a buffer.
        set port [$block findBTerm $scan_out]
        if {$port eq "NULL"} {
            utl::error FLW 916 "scan stitch: no port $scan_out"
        }
        set old [$port getNet]
        $port disconnect
        if {$old ne "NULL" && ![llength [$old getBTerms]]} {
            set loads 0
            foreach iterm [$old getITerms] {
                if {![$iterm isOutputSignal]} {
                    incr loads
                }
            }
            if {!$loads} {
                foreach iterm [$old getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $old
            }
        }
        set buffer_name "${scan_in}_out_buffer"
        regsub -all {\W} $buffer_name _ buffer_name
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] $buffer_name]
        [$buffer findITerm A] connect $net
        set out_net [odb::dbNet_create $block ${buffer_name}_net]
        [$buffer findITerm Y] connect $out_net
        $port connect $out_net
        set pin_box [$port getBBox]
        $buffer setLocation [$pin_box xMin] [expr {max([[$block getCoreArea] yMin], min([$pin_box yMin], [[$block getCoreArea] yMax] - [[$buffer getMaster] getHeight]))}]
        $buffer setPlacementStatus PLACED
        utl::info FLW 917 "scan stitch: $scan_in to $scan_out through [llength $order] flops on $clock"
    }
}

# supplies of the new port buffers
global_connect
