# Clock gates of the port registers, one level earlier.
# The registers behind the data inputs sit below their clock gate, which the
# tree puts at the level of the flops' leaves, so that they clock later than
# the mean arrival that the port budgets count from, and every input bit then
# needs delay for hold. Each gate named in PORT_CLOCK_GATES joins the branch
# one level above its clock net instead, which clocks its registers about a
# buffer delay earlier. Sourced after the tree is built.
proc port_clock_gate_parent {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    return [$input getNet]
                }
            }
        }
    }
    return ""
}

foreach gate_name $::env(PORT_CLOCK_GATES) {
    set gate [[ord::get_db_block] findInst $gate_name]
    if {$gate eq "NULL"} {
        utl::error FLW 956 "clock tree: no clock gate $gate_name"
    }
    set clock_pin [$gate findITerm CLK]
    set leaf [$clock_pin getNet]
    if {$leaf eq "NULL"} {
        utl::error FLW 957 "clock tree: the clock gate $gate_name has no clock"
    }
    set parent [port_clock_gate_parent $leaf]
    if {$parent eq ""} {
        utl::error FLW 958 "clock tree: no branch above [$leaf getName] for $gate_name"
    }
    $clock_pin disconnect
    $clock_pin connect $parent
    utl::info FLW 959 "clock tree: $gate_name moves from [$leaf getName] to [$parent getName]"
}
