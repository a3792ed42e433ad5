# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the flops, which costs hold buffers on every SRAM input. Their clock
# pins leave the clock net here and join the register tree once it is built.
# Where an SRAM is clocked through a clock gate of its own, the gate's clock
# pin is held apart in its place, and the SRAM stays on the gate's output.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    set sram_pin $iterm
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set gate ""
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set gate [$driver getInst]
        }
    }
    if {$gate ne ""} {
        set iterm [$gate findITerm CLK]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            utl::error FLW 955 "clock tree: the clock gate [$gate getName] of [$inst getName] has no clock"
        }
    }
    lappend ::sram_clock_pins [list $iterm [$net getName] [expr {$gate ne ""}] $sram_pin]
    $iterm disconnect
}
utl::info FLW 951 "clock tree: [llength $::sram_clock_pins] SRAM clock pins or their clock gates' held apart"

source $::env(FLOW_COMMON)/clock_gate_vt.tcl
