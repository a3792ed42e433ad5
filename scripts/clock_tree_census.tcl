# Census of a routed level's clock tree, from the database alone: starting at
# the clk port, every buffer and inverter below it is counted against the
# subtree that holds it (the root, or the clock gate whose output it hangs
# on), with the sinks, the clock gates and the deepest buffer level of each
# subtree, and the buffers by cell and by name.
# Inputs: CENSUS_ODB; without it, the file only defines clock_tree_census for
# another script (scripts/clock_tree_rebuild.tcl) to call on its own database.
# Used by make clock-tree-trace (mk/analysis.mk).

proc census_outputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc clock_tree_census {{rows_shown 0}} {
    set block [ord::get_db_block]
    set clk [$block findBTerm clk]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL"} {
        error "clock tree census: no clk port with a net"
    }
    set buffers [dict create]
    set sinks [dict create]
    set gates [dict create]
    set depth [dict create]
    set gate_level [dict create]
    set cells [dict create]
    set total 0
    # breadth first: {net subtree level}
    set queue [list [list [$clk getNet] root 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net subtree level
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                incr total
                dict incr buffers $subtree
                set prefix [regsub {_[0-9].*$} [regsub -all {\\} [$inst getName] {}] {}]
                dict incr cells "[regsub {_ASAP7.*$} $master {}] $prefix"
                foreach out [census_outputs $inst] {
                    lappend queue [list $out $subtree [expr {$level + 1}]]
                }
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set gate [$inst getName]
                dict incr gates $subtree
                dict set gate_level $gate $level
                foreach out [census_outputs $inst] {
                    lappend queue [list $out $gate 0]
                }
            } else {
                dict incr sinks $subtree
                if {![dict exists $depth $subtree] || $level > [dict get $depth $subtree]} {
                    dict set depth $subtree $level
                }
            }
        }
    }

    puts "clock tree census: $total buffers and inverters below clk"
    puts [format "%-48s %7s %6s %6s %12s %10s" subtree buffers sinks gates buffer_depth gate_level]
    set rows {}
    foreach subtree [lsort -unique [concat [dict keys $buffers] [dict keys $sinks]]] {
        set row [list $subtree]
        foreach d [list $buffers $sinks $gates] {
            lappend row [expr {[dict exists $d $subtree] ? [dict get $d $subtree] : 0}]
        }
        lappend row [expr {[dict exists $depth $subtree] ? [dict get $depth $subtree] : "-"}]
        lappend row [expr {[dict exists $gate_level $subtree] ? [dict get $gate_level $subtree] : "-"}]
        lappend rows $row
    }
    set rows [lsort -integer -decreasing -index 1 $rows]
    if {$rows_shown > 0} {
        set rows [lrange $rows 0 [expr {$rows_shown - 1}]]
    }
    foreach row $rows {
        puts [format "%-48s %7d %6d %6d %12s %10s" {*}$row]
    }
    puts "buffers by cell and name:"
    dict for {key count} $cells {
        puts "  $key: $count"
    }
}

if {[info exists ::env(CENSUS_ODB)] && $::env(CENSUS_ODB) ne ""} {
    read_db $::env(CENSUS_ODB)
    clock_tree_census
}
