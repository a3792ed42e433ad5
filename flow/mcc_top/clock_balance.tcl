# Slice clock pins against the slices' insertion delay
#
# The tree builder balances each slice clock pin against the slice's longest
# clock tree path, which leaves the slice's registers ahead of the top's. A
# buffer in front of each slice clock pin, of the size that comes nearest, delays
# it so that its arrival plus the slice's insertion delay (the mean of the
# shortest and longest clock tree paths of its Liberty view) meets the mean
# arrival at the top's registers. Arrivals are those of the slow corner, midway
# between early and late.
set block [ord::get_db_block]
set scenes [lmap scene [sta::scenes] {$scene name}]
if {$::env(CLOCK_BALANCE_SCENE) ni $scenes} {
  error "clock balance: no scene $::env(CLOCK_BALANCE_SCENE) among $scenes"
}

proc clock_arrival_ps {pin_name} {
  with_output_to_variable text {report_arrival -scene $::env(CLOCK_BALANCE_SCENE) -digits 3 $pin_name}
  set at [string first "(clk ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

# Slice insertion delay: the mean of its minimum and maximum clock tree paths at
# the smallest clock slew of the view.
proc slice_insertion {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\[^\}\]*cell_rise\[^\n\]*\n\\s*values\\(\"(\[0-9.\]+)," $text -> value]} {
      error "clock balance: no ${kind}_clock_tree_path in $lib_file"
    }
    set $kind $value
  }
  expr {($min + $max) / 2}
}

set latencies [dict values [dict get [::clock_arrival::sinks clk] $::env(CLOCK_BALANCE_SCENE)]]
set top_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set target [expr {$top_mean - [slice_insertion $::env(SLICE_LIB_SLOW)]}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mcc_slice"} continue
  set name [$inst getName]
  set arrival [clock_arrival_ps $name/clk]
  if {$arrival >= $target - $::env(CLOCK_SLICE_TOLERANCE)} {
    utl::info FLW 972 [format "clock balance: %s clock pin at %.0f ps, target %.0f, left as it is" $name $arrival $target]
    continue
  }

  # buffer just inside the spine, in front of the pin
  set pin_box [[$inst findITerm clk] getBBox]
  set x [$block dbuToMicrons [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set y [$block dbuToMicrons [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set spine_y [expr {[$block dbuToMicrons [[$inst getBBox] yMin]] < $y ? $y + 1.0 : $y - 1.0}]
  set buffer [insert_buffer -buffer_cell [lindex $::env(CLOCK_SLICE_BUFFERS) 0] -load_pins [get_pins $name/clk] \
    -location [list $x $spine_y] -buffer_name ${name}_clock_delay -net_name ${name}_clock]
  set buffer_name [get_full_name $buffer]

  set best ""
  foreach cell $::env(CLOCK_SLICE_BUFFERS) {
    replace_cell $buffer_name $cell
    estimate_parasitics -placement
    set delayed [clock_arrival_ps $name/clk]
    if {$best eq "" || abs($delayed - $target) < abs([lindex $best 1] - $target)} {
      set best [list $cell $delayed]
    }
  }
  lassign $best cell delayed
  replace_cell $buffer_name $cell
  set_dont_touch $buffer_name
  utl::info FLW 972 [format "clock balance: %s clock pin from %.0f to %.0f ps by %s, target %.0f (top mean %.0f)" \
    $name $arrival $delayed $cell $target $top_mean]
}
estimate_parasitics -placement
