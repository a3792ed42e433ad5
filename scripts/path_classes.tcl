# Setup paths of one level, or of the flat design, with the split of each path
# between cell and wire delay and its logic depth, as a table for
# scripts/path_classes.py. One session for one mode and corner.
#
# Level: PATHS_ODB (a layout database, such as sign-off's layout/final.odb),
#        PATHS_SPEF (sign-off's parasitics of the same corner; without it,
#        the placement estimate, with PATHS_RC for the layers), PATHS_LIBS.
# Flat:  the FLAT_* variables of scripts/flat_design.tcl, with PATHS_FLAT=1
#        (and PATHS_LEFS, the technology and cell LEFs, for OpenROAD).
# Both:  PATHS_SDC, PATHS_OUT (the table), PATHS_SLACK_PS (every setup endpoint
#        below this slack, in the library's unit of ps; default 100).
# Columns: slack, endpoint, startpoint, cells on the path (depth), the sum of
# their arcs (cell) and of the wires between them (wire), the data path's
# length, the arrival at the startpoint (the launch clock's at a register, the
# input delay at a port) and the first and last cells' masters.

proc paths_fail {message} {
    puts "path classes: FAIL ($message)"
    exit 1
}

foreach name {PATHS_SDC PATHS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        paths_fail "$name is not set"
    }
}
set slack_limit [expr {[info exists ::env(PATHS_SLACK_PS)] ? $::env(PATHS_SLACK_PS) : 100}]

if {[info exists ::env(PATHS_FLAT)] && $::env(PATHS_FLAT)} {
    # OpenROAD's read_verilog wants a technology: PATHS_LEFS, where given
    if {[info exists ::env(PATHS_LEFS)]} {
        foreach lef $::env(PATHS_LEFS) {
            read_lef $lef
        }
    }
    set ::env(FLAT_SDC) $::env(PATHS_SDC)
    set flat_check "path classes"
    source [file join [file dirname [info script]] flat_design.tcl]
} else {
    foreach name {PATHS_ODB PATHS_LIBS} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            paths_fail "$name is not set"
        }
    }
    set spef [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : ""}]
    foreach file [concat $::env(PATHS_LIBS) $::env(PATHS_ODB) $spef $::env(PATHS_SDC)] {
        if {![file readable $file]} {
            paths_fail "cannot read $file"
        }
    }
    foreach lib $::env(PATHS_LIBS) {
        read_liberty $lib
    }
    read_db $::env(PATHS_ODB)
    set ::clock_tree_built 1
    if {$spef ne ""} {
        read_spef $spef
    } else {
        # a placed layout of the flow: its wire estimate, with the flow's
        # layer resistance and capacitance (PATHS_RC)
        if {[info exists ::env(PATHS_RC)]} {
            source $::env(PATHS_RC)
        }
        estimate_parasitics -placement
    }
    read_sdc $::env(PATHS_SDC)
    set_propagated_clock [all_clocks]
}

# Every setup endpoint below the slack limit, its worst path.
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $slack_limit -sort_by_slack]
puts "path classes: [llength $ends] setup endpoints below $slack_limit ps"

set out [open $::env(PATHS_OUT) w]
set unreadable 0
puts $out [join {slack_ps endpoint startpoint depth cell_ps wire_ps data_ps start_ps first_cell last_cell} \t]
foreach end $ends {
    set points [get_property $end points]
    if {![llength $points]} {
        # the router's timer expands only the first thousand or so paths of a
        # search: ask again for this endpoint alone
        set again [find_timing_paths -path_delay max -to [get_property $end endpoint] -group_path_count 1]
        if {[llength $again]} {
            set points [get_property [lindex $again 0] points]
        }
    }
    # Arrival at each pin along the path; an output pin ends a cell's arc and
    # an input pin a wire. The first point is the launching register's clock pin
    # (or the input port), whose arrival is the launch clock's.
    set cell 0.0
    set wire 0.0
    set depth 0
    set previous ""
    set first_cell ""
    set last_cell ""
    set launch ""
    foreach point $points {
        # a point without a pin (the router's timer gives some at a block's
        # boundary in the flat design) adds its time to the next step
        if {[catch {get_property $point pin} pin]} {
            continue
        }
        set arrival [get_property $point arrival]
        if {$arrival eq ""} {
            continue
        }
        if {$previous eq ""} {
            set launch $arrival
        } else {
            set step [expr {$arrival - $previous}]
            set direction [get_property $pin direction]
            set is_port [expr {[get_property $pin is_port]}]
            if {$direction eq "output" && !$is_port} {
                set cell [expr {$cell + $step}]
                incr depth
                set last_cell [get_property [get_cells -of_objects $pin] ref_name]
                if {$first_cell eq ""} {
                    set first_cell $last_cell
                }
            } else {
                set wire [expr {$wire + $step}]
            }
        }
        set previous $arrival
    }
    if {$launch eq "" || $previous eq $launch} {
        incr unreadable
        continue
    }
    puts $out [join [list [format %.1f [get_property $end slack]] \
        [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
        $depth [format %.1f $cell] [format %.1f $wire] [format %.1f [expr {$previous - $launch}]] \
        [format %.1f $launch] $first_cell $last_cell] \t]
}
close $out
if {$unreadable} {
    puts "path classes: $unreadable endpoints left out, their paths had no timed points"
}
puts "path classes: wrote $::env(PATHS_OUT)"
