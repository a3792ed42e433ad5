# Writes the eqcheck job of a level: job file, top, clocks, constants, resets,
# libraries, the treatment of unknown values in the reference and threads.
lassign $argv job top clocks constants resets libs golden_x threads
set out [open $job w]
puts $out "input_paths:"
puts $out "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $out "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $out "verilog_design1_top: '$top'"
puts $out "verilog_design2_top: '$top'"
puts $out "liberty_files: \[[join [lmap lib $libs {string cat ' $lib '}] {, }]\]"
puts $out "mode: replace"
puts $out "golden_x: $golden_x"
puts $out "coarse_cells: true"
puts $out "clock: \[[join [lmap clock $clocks {string cat ' $clock '}] {, }]\]"
if {[llength $clocks] > 1} {
    puts $out "control_rule: off"
}
puts $out "constants: {[join [lmap {name value} $constants {string cat "$name: $value"}] {, }]}"
if {[llength $resets]} {
    puts $out "reset: {[join [lmap {name value} $resets {string cat "$name: $value"}] {, }]}"
    puts $out "reset_cycles: 4"
    # With several clocks eqcheck counts no reset tick unless each clock has
    # its own rounds.
    if {[llength $clocks] > 1} {
        puts $out "settle_on: each_clock"
    }
}
puts $out "hints: \['in/stages'\]"
puts $out "budget_wall_s: 900"
puts $out "threads: $threads"
puts $out "report_json: 'report.json'"
puts $out "log_file: 'eqcheck.log'"
close $out
