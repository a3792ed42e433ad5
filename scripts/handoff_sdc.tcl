# Self-contained hand-off SDC of each mode at one corner, from the sign-off SDCs
# Inputs: HANDOFF_ODB, HANDOFF_SPEF, HANDOFF_LIBS (the cells' and the slice's
# views at the corner), HANDOFF_CORNER, HANDOFF_MODES (MODE=SDC ...), HANDOFF_OUT.

proc handoff_fail {message} {
    puts "handoff sdc $::env(HANDOFF_CORNER): FAIL ($message)"
    exit 1
}

foreach name {HANDOFF_ODB HANDOFF_SPEF HANDOFF_LIBS HANDOFF_CORNER HANDOFF_MODES HANDOFF_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "handoff sdc: FAIL ($name is not set)"
        exit 1
    }
}
set corner $::env(HANDOFF_CORNER)

# layout at this corner
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
set design [[ord::get_db_block] getName]

# Recording
# A mode's SDC runs in a safe interpreter, where every SDC command falls to
# 'unknown' and is recorded with its source line. Object queries return a
# token, which is written back as the query itself. The safe interpreter has
# no env array, so a test of the flow's environment takes sign-off's branch.

set object_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers}

proc record_command {line command args} {
    global recorded objects object_commands mode_clocks
    if {$command in $object_commands} {
        set token "@object[dict size $objects]@"
        set words [lmap word $args { expr {[llength $word] > 1 ? [join $word " "] : $word} }]
        dict set objects $token [list $command {*}$words]
        return $token
    }
    switch -- $command {
        source {
            if {[llength $args] == 1 && [string match */signoff/sdc.tcl [lindex $args 0]]} {
                return
            }
            error "sources [join $args], which the hand-off can't inline"
        }
        at_mean_arrival {
            set clock [lindex $args 0]
            dict set mode_clocks $clock 1
            return [list -clock $clock -reference_pin "@mean:$clock@"]
        }
        mean_clock_arrival {
            set clock [lindex $args 0]
            dict set mode_clocks $clock 1
            return "@mean:$clock@"
        }
    }
    if {$command in $::hidden_commands} {
        error "uses the Tcl command $command"
    }
    lappend recorded [list $line $command $args]
    return
}

proc record_mode {sdc} {
    global recorded objects mode_clocks hidden_commands
    set recorded {}
    set objects {}
    set mode_clocks {}
    set child [interp create -safe]
    set hidden_commands [interp hidden $child]
    interp alias $child record_command {} record_command
    $child eval {
        proc unknown {command args} {
            set frame [info frame -1]
            set line [expr {[dict exists $frame line] ? [dict get $frame line] : ""}]
            record_command $line $command {*}$args
        }
    }
    if {[catch {interp invokehidden $child source $sdc} message]} {
        interp delete $child
        handoff_fail "$sdc: $message"
    }
    interp delete $child
}

# One recorded word as SDC text: an object token becomes its query.
proc render_word {word} {
    global objects
    if {[dict exists $objects $word]} {
        return "\[[render_command [dict get $objects $word]]\]"
    }
    if {[string match *@object*@* $word] || [string match *@mean:*@* $word]} {
        error "can't write '$word', a query inside a list"
    }
    return [list $word]
}

proc render_command {words} {
    join [lmap word $words { render_word $word }]
}

# Measuring
# Clocks, case analysis, derates and the port environment of the mode are set
# in the session, so that the clock arrival is what the mode times with.
set environment_commands {create_clock create_generated_clock set_case_analysis set_timing_derate
    set_driving_cell set_load set_input_transition set_clock_transition set_clock_latency
    set_disable_timing set_propagated_clock}

proc clock_rise_time {clock} {
    with_output_to_variable text {report_clock_properties $clock}
    foreach line [split $text \n] {
        if {[lindex $line 0] eq $clock && [llength $line] >= 3} {
            return [lindex $line 2]
        }
    }
    handoff_fail "no waveform of clock $clock"
}

# Mean of the rising-edge arrival over the flops of the clock: midway between
# early and late, and the early and late means apart. The slices are timed by
# their own views, and a cell that drives a clock (gate or divider) is part of
# the tree, so both are left out.
proc mean_register_arrival {clock} {
    set rise [clock_rise_time $clock]
    set head "($clock ^) r "
    set total 0.0
    set early_total 0.0
    set late_total 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_macro]} continue
        set drives_clock 0
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            if {[get_property $out is_clock]} {
                set drives_clock 1
            }
        }
        if {$drives_clock} continue
        with_output_to_variable text {report_arrival -digits 6 $pin}
        set at [string first $head $text]
        if {$at < 0} continue
        if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
        set total [expr {$total + ($early + $late) / 2.0 - $rise}]
        set early_total [expr {$early_total + $early - $rise}]
        set late_total [expr {$late_total + $late - $rise}]
        incr count
    }
    if {!$count} {
        handoff_fail "clock $clock reaches no flop"
    }
    list [expr {$total / $count}] $count [expr {$early_total / $count}] [expr {$late_total / $count}]
}

proc measure_mode {} {
    global recorded environment_commands mode_clocks
    set undo {}
    foreach entry $recorded {
        lassign $entry line command words
        if {$command ni $environment_commands} continue
        uplevel #0 [render_command [list $command {*}$words]]
        switch -- $command {
            set_case_analysis { lappend undo "unset_case_analysis [render_word [lindex $words end]]" }
            set_disable_timing { lappend undo [render_command [list unset_disable_timing {*}$words]] }
        }
    }
    set_propagated_clock [all_clocks]

    set means {}
    foreach clock [dict keys $mode_clocks] {
        dict set means $clock [mean_register_arrival $clock]
    }

    foreach command $undo {
        uplevel #0 $command
    }
    unset_timing_derate
    delete_clock [all_clocks]
    return $means
}

# Writing
# Port delays against a mean arrival are written from the ideal clock edge: the
# mean is added to an input delay and taken from an output delay, which is
# what a reference pin at that arrival does. A reference pin carries the derate
# too, so the bound takes the late mean where a later reference is the harder
# case (input maximum, output minimum) and the early mean otherwise.
proc port_delay {command words means} {
    set clock ""
    set value ""
    set kept {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word eq "-reference_pin" && [regexp {^@mean:(.+)@$} [lindex $words $index+1] -> clock]} {
            incr index
            continue
        }
        if {$word eq "-clock"} {
            lappend kept $word [lindex $words [incr index]]
            continue
        }
        if {$value eq "" && [string is double -strict $word]} {
            set value $word
            lappend kept @value@
            continue
        }
        lappend kept $word
    }
    if {$clock eq ""} {
        return [list "" [render_command [list $command {*}$words]]]
    }
    if {$value eq ""} {
        error "$command with no delay value"
    }
    lassign [dict get $means $clock] middle count early late
    set is_max [expr {"-max" in $words}]
    set is_min [expr {"-min" in $words}]
    if {$is_max == $is_min} {
        error "$command against a mean arrival needs exactly one of -max and -min"
    }
    set input [expr {$command eq "set_input_delay"}]
    if {$input == $is_max} {
        set mean $late
        set which late
    } else {
        set mean $early
        set which early
    }
    if {$input} {
        set resolved [expr {$value + $mean}]
        set sign +
    } else {
        set resolved [expr {$value - $mean}]
        set sign -
    }
    set comment [format "# %s from the %s mean arrival of %s at its registers (%s%.3f)" $value $which $clock $sign $mean]
    set text [render_command [list $command {*}$kept]]
    list $comment [string map [list @value@ [format %.3f $resolved]] $text]
}

proc write_mode {sdc path means} {
    global recorded corner design
    set source_lines [split [read [set in [open $sdc]]] \n]
    close $in

    set title [string trimleft [lindex $source_lines 0] "# "]
    set out [open $path w]
    puts $out "# $title, at the $corner corner"
    puts $out "#"
    puts $out "# Written from the sign-off SDC of this mode for the routed $design. Port"
    puts $out "# budgets count from the mean clock arrival at the registers of their clock."
    puts $out "# Here that arrival at this corner is added to every input delay and taken"
    puts $out "# from every output delay, so that each delay counts from the ideal edge of"
    puts $out "# its clock. The early mean serves the input minimum and output maximum, the"
    puts $out "# late mean the input maximum and output minimum, as sign-off's derated"
    puts $out "# reference does:"
    dict for {clock figures} $means {
        lassign $figures mean count early late
        puts $out [format "#   %-10s %9.3f ps early, %9.3f ps late, %9.3f ps midway, over %d registers" \
            $clock $early $late $mean $count]
    }
    puts $out "# These figures hold for this layout and corner only. The clocks are timed"
    puts $out "# through their routed trees (set_propagated_clock, at the end)."

    # comments and blank lines of the source above each command, in order
    set cursor 1
    set blank 0
    foreach entry $recorded {
        lassign $entry line command words
        if {$line ne "" && $line > $cursor} {
            foreach text [lrange $source_lines $cursor [expr {$line - 2}]] {
                set text [string trim $text]
                if {$text eq ""} {
                    if {!$blank} { puts $out "" }
                    set blank 1
                } elseif {[string index $text 0] eq "#"} {
                    puts $out $text
                    set blank 0
                }
            }
        }
        if {$command in {set_input_delay set_output_delay}} {
            lassign [port_delay $command $words $means] comment text
            if {$comment ne ""} { puts $out $comment }
        } else {
            set text [render_command [list $command {*}$words]]
        }
        puts $out $text
        set blank 0
        if {$line ne "" && $line > $cursor} { set cursor $line }
    }

    puts $out ""
    puts $out "# clocks through their routed trees"
    puts $out "set_propagated_clock \[all_clocks\]"
    close $out
}

foreach pair $::env(HANDOFF_MODES) {
    lassign [split $pair =] mode sdc
    if {![file readable $sdc]} {
        handoff_fail "cannot read $sdc"
    }
    record_mode $sdc
    if {[catch {measure_mode} means]} {
        handoff_fail "$mode: $means"
    }
    set path [file join $::env(HANDOFF_OUT) ${design}_${mode}_${corner}.sdc]
    if {[catch {write_mode $sdc $path $means} message]} {
        handoff_fail "$mode: $message"
    }
    set figures [join [lmap {clock values} $means { format "%s %.3f ps" $clock [lindex $values 0] }] ", "]
    puts "handoff sdc $mode $corner: $figures, [file tail $path]"
}
