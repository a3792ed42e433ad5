# Netlist of a placed level for the equivalence check: EQUIV_ODB, EQUIV_REMOVED
# (ports that the reference leaves out), EQUIV_NETLIST.
read_db $::env(EQUIV_ODB)
set block [ord::get_db_block]
foreach pattern $::env(EQUIV_REMOVED) {
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
        }
    }
}
write_verilog -remove_cells {TAPCELL*} $::env(EQUIV_NETLIST)
