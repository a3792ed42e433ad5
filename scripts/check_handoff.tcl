# Hand-off views of the top at one mode and corner, read as an integrator would
# Inputs: HANDOFF_CHECK_LABEL, HANDOFF_CHECK_LIBS (the cells' at the corner and
# the slice's view), HANDOFF_CHECK_NETLIST, HANDOFF_CHECK_SPEF, HANDOFF_CHECK_SDC.

proc check_fail {message} {
    puts "handoff check $::check_label: FAIL ($message)"
    exit 1
}

set check_label [expr {[info exists ::env(HANDOFF_CHECK_LABEL)] ? $::env(HANDOFF_CHECK_LABEL) : "?"}]
foreach name {HANDOFF_CHECK_LIBS HANDOFF_CHECK_NETLIST HANDOFF_CHECK_SPEF HANDOFF_CHECK_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        check_fail "$name is not set"
    }
}
set sdc $::env(HANDOFF_CHECK_SDC)
foreach file [concat $::env(HANDOFF_CHECK_LIBS) $::env(HANDOFF_CHECK_NETLIST) $::env(HANDOFF_CHECK_SPEF) $sdc] {
    if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
        check_fail "cannot read $file"
    }
}

# The SDC must stand alone: the integrator has neither the sign-off helper nor
# the flow's environment, and every value must be written out.
set in [open $sdc]
set number 0
foreach line [split [read $in] \n] {
    incr number
    set text [string trim $line]
    if {$text eq "" || [string index $text 0] eq "#"} continue
    foreach {pattern reason} {
        {^source\M|[;\[]\s*source\M} "sources a file"
        {\menv\M} "reads the environment"
        {^proc\M|\mpackage\s+require\M|\mnamespace\M|\minterp\M} "defines or loads Tcl code"
        {\mat_mean_arrival\M|\mmean_clock_arrival\M} "calls the sign-off helper"
        {\$} "uses a Tcl variable"
    } {
        if {[regexp $pattern $text]} {
            close $in
            check_fail "[file tail $sdc] line $number $reason: $text"
        }
    }
}
close $in

# libraries, netlist and parasitics
foreach lib $::env(HANDOFF_CHECK_LIBS) {
    if {[catch {read_liberty $lib} message]} {
        check_fail "cannot read $lib: $message"
    }
}
if {[catch {read_verilog $::env(HANDOFF_CHECK_NETLIST)} message]} {
    check_fail "cannot read $::env(HANDOFF_CHECK_NETLIST): $message"
}
if {[catch {link_design mcc_top} message]} {
    check_fail "cannot link mcc_top: $message"
}
if {[catch {read_spef $::env(HANDOFF_CHECK_SPEF)} message]} {
    check_fail "cannot read $::env(HANDOFF_CHECK_SPEF): $message"
}

# Every warning while the SDC is read fails the check, an unmatched name above all.
set failed [catch {with_output_to_variable sdc_report {read_sdc $sdc}} message]
if {$failed} {
    check_fail "cannot read [file tail $sdc]: $message"
}
set warnings [lsearch -all -inline -regexp [split $sdc_report \n] {(?i)warning|error}]
if {[llength $warnings]} {
    puts [join $warnings \n]
    set unmatched [lsearch -all -inline -regexp $warnings {not found|matches nothing|empty}]
    if {[llength $unmatched]} {
        check_fail "[llength $unmatched] constraints match nothing, first: [lindex $unmatched 0]"
    }
    check_fail "[llength $warnings] warnings reading [file tail $sdc], first: [lindex $warnings 0]"
}

# Every driven load must see parasitics; tie cells drive nothing that carries any.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    check_fail "cannot read the parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set port [get_ports -quiet $name]
    set net [expr {[llength $port] ? [get_nets -quiet -of_objects $port] : [get_nets -quiet -of_objects [get_pins -quiet $name]]}]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    check_fail "[llength $unannotated] drivers with loads but no parasitics: [lrange $unannotated 0 4]"
}

# worst setup and hold slack
set figures {}
foreach {delay check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        check_fail "no constrained $check path"
    }
    set slack [get_property [lindex $ends 0] slack]
    if {![string is double -strict $slack]} {
        check_fail "no $check slack"
    }
    dict set figures $check $slack
    puts "$check: [get_full_name [get_property [lindex $ends 0] startpoint]] to [get_full_name [get_property [lindex $ends 0] endpoint]]"
}

# Unconstrained endpoints, ports without a delay and unclocked registers. The
# timing is updated above, so that this report holds only the gaps.
with_output_to_variable gaps {check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock}
set gaps [string trim $gaps]
if {$gaps ne ""} {
    puts $gaps
    check_fail "constraints leave gaps: [lindex [split $gaps \n] 0]"
}

puts [format "handoff check %s: WNS %.1f ps, worst hold slack %.1f ps" $check_label \
    [dict get $figures setup] [dict get $figures hold]]
puts "handoff check $check_label: PASS"
