# Clock gates take the clock tree's threshold, LVT, before the tree is built.
# The RTL instantiates the kit's RVT gate (rtl/mcc_clock_gate.sv), whose
# enable setup at SS is 60 ps against the LVT gate's 46 (ICGx5, the kit's
# tables); a clock gate's enable path is captured at the gate, which the tree
# clocks ahead of its registers, so these paths had the least room of any at
# 909 ps (run record speed-01). Sizes stay as they are.
set block [ord::get_db_block]
set gates 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {^(ICG.*)_ASAP7_75t_R$} $name {\1_ASAP7_75t_L} lvt]} continue
    set master [[ord::get_db] findMaster $lvt]
    if {$master eq "NULL"} {
        utl::error FLW 973 "clock gates: no LVT twin of [$inst getName] ($name)"
    }
    $inst swapMaster $master
    incr gates
}
utl::info FLW 974 "clock gates: $gates RVT clock gates made LVT"
