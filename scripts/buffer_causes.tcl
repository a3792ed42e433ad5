# The cells that the flow added under one name pattern, each with the driver
# at the root of its buffer chain and the first pin that the chain ends at,
# for scripts/buffer_causes.py. Inputs: CAUSES_ODB, CAUSES_PATTERN (such as
# hold*), CAUSES_OUT (tab-separated: cell, master, root driver, sinks, first
# sink).
read_db $::env(CAUSES_ODB)
set block [ord::get_db_block]

proc added_buffer {inst} {
    return [expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]
        || [regexp {^(hold|rebuffer|input|output|load_slew|max_length|wire)\d+$} [$inst getName]]}]
}

proc root_of {inst} {
    for {set step 0} {$step < 200} {incr step} {
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input $iterm
                break
            }
        }
        if {$input eq ""} {
            return "?"
        }
        set net [$input getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            if {[llength [$net getBTerms]]} {
                return "port:[[lindex [$net getBTerms] 0] getName]"
            }
            return "?"
        }
        set inst [$driver getInst]
        if {![added_buffer $inst]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
    }
    return "?"
}

proc sinks_of {inst {depth 0}} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        foreach sink [$net getITerms] {
            if {[$sink isOutputSignal]} continue
            set next [$sink getInst]
            if {[added_buffer $next] && $depth < 200} {
                lappend found {*}[sinks_of $next [expr {$depth + 1}]]
            } else {
                lappend found "[$next getName]/[[$sink getMTerm] getName]"
            }
        }
        foreach bterm [$net getBTerms] {
            lappend found "port:[$bterm getName]"
        }
    }
    return $found
}

set out [open $::env(CAUSES_OUT) w]
set count 0
foreach inst [$block getInsts] {
    if {![string match $::env(CAUSES_PATTERN) [$inst getName]]} continue
    set sinks [sinks_of $inst]
    puts $out [join [list [$inst getName] [[$inst getMaster] getName] [root_of $inst] [llength $sinks] [lindex $sinks 0]] \t]
    incr count
}
close $out
puts "buffer_causes: $count cells named $::env(CAUSES_PATTERN)"
