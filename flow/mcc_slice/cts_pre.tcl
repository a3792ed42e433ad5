# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the flops, which costs hold buffers on every SRAM input. Their clock
# pins leave the clock net here and join the register tree once it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
}
utl::info FLW 951 "clock tree: [llength $::sram_clock_pins] SRAM clock pins held apart"
