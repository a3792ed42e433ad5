# The data inputs' budgets start at the mean clock arrival with no minimum
# delay, so each of their bits needs delay for hold at its register. The port
# buffer of each input named in PORT_DELAY_INPUTS becomes the delay cell
# PORT_DELAY_CELL, so that the buffer carries that delay itself rather than a
# hold cell behind it. Sourced after the tree is built, before hold repair.
set delay_master [[ord::get_db] findMaster $::env(PORT_DELAY_CELL)]
if {$delay_master eq "NULL"} {
    utl::error FLW 966 "port delay cells: no cell $::env(PORT_DELAY_CELL)"
}
set delayed 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set port [$bterm getName]
    set match 0
    foreach pattern $::env(PORT_DELAY_INPUTS) {
        if {[string match $pattern $port]} {
            set match 1
        }
    }
    if {!$match} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match input* [$inst getName]]} {
            $inst swapMaster $delay_master
            incr delayed
        }
    }
}
utl::info FLW 967 "port delay cells: $delayed port buffers of data inputs are $::env(PORT_DELAY_CELL)"
