# Slice clock pins against the slices' insertion delay
#
# The tree builder balances each slice clock pin against the slice's longest
# clock tree path, which leaves the slice's registers behind the top's. Each
# slice clock pin is brought to the mean arrival at the top's registers on the
# slice's boundary (those that launch into its inputs or capture from its
# outputs) less the mean insertion delay of the slice's own port registers,
# which the slice's views give for each corner. A buffer in front of the pin,
# of the size that comes nearest, delays it; none is kept where none comes
# nearer. Arrivals are those of the slow corner, midway between early and late.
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

# mean insertion delay of the slice's port registers, from its view
proc slice_port_insertion {file_name} {
  set file [open $file_name]
  set lines [split [read $file] \n]
  close $file
  foreach line $lines {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[scan $line "%d %f %f %f" count mean least greatest] != 4 || $count < 1} {
      error "clock balance: unreadable line in $file_name: $line"
    }
    return $mean
  }
  error "clock balance: no figures in $file_name"
}
set slice_insertion [slice_port_insertion $::env(SLICE_PORT_CLOCK_SLOW)]

# the top's registers on a slice's boundary, outside the slice, and their mean arrival
proc boundary_mean {name} {
  set ends {}
  foreach pin [get_pins $name/*] {
    if {[regexp {/(clk|scan_en|scan_in[^/]*|scan_out[^/]*)$} [get_full_name $pin]]} continue
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      lappend ends {*}[get_fanin -to $pin -startpoints_only -flat]
    } elseif {$direction eq "output"} {
      lappend ends {*}[get_fanout -from $pin -endpoints_only -flat]
    }
  }
  set arrivals [dict create]
  foreach pin $ends {
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst eq "" || [get_property $inst ref_name] eq "mcc_slice"} continue
    set clock_pin [lindex [get_pins -quiet -of_objects $inst -filter "is_register_clock"] 0]
    if {$clock_pin eq ""} continue
    set arrival [clock_arrival_ps [get_full_name $clock_pin]]
    if {$arrival eq ""} {
      error "clock balance: no clock arrival at [get_full_name $clock_pin]"
    }
    dict set arrivals [get_full_name $inst] $arrival
  }
  if {[dict size $arrivals] == 0} {
    error "clock balance: no top register on the boundary of $name"
  }
  set values [dict values $arrivals]
  list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mcc_slice"} continue
  set name [$inst getName]
  lassign [boundary_mean $name] top_mean top_count
  set target [expr {$top_mean - $slice_insertion}]
  set arrival [clock_arrival_ps $name/clk]
  if {abs($arrival - $target) <= $::env(CLOCK_SLICE_TOLERANCE) || $arrival > $target} {
    utl::info FLW 972 [format "clock balance: %s clock pin at %.0f ps, target %.0f (%d boundary registers at %.0f less %.0f), left as it is" \
      $name $arrival $target $top_count $top_mean $slice_insertion]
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
  if {abs($arrival - $target) <= abs($delayed - $target)} {
    # no buffer comes nearer than none: the pin goes back to its own net
    set buffer_inst [$block findInst $buffer_name]
    set input_net [[$buffer_inst findITerm A] getNet]
    set output_net [[$buffer_inst findITerm Y] getNet]
    [$inst findITerm clk] connect $input_net
    odb::dbInst_destroy $buffer_inst
    odb::dbNet_destroy $output_net
    estimate_parasitics -placement
    utl::info FLW 972 [format "clock balance: %s clock pin at %.0f ps, target %.0f (%d boundary registers at %.0f less %.0f); %s would give %.0f, none kept" \
      $name $arrival $target $top_count $top_mean $slice_insertion $cell $delayed]
    continue
  }
  replace_cell $buffer_name $cell
  set_dont_touch $buffer_name
  utl::info FLW 972 [format "clock balance: %s clock pin from %.0f to %.0f ps by %s, target %.0f (%d boundary registers at %.0f less %.0f)" \
    $name $arrival $delayed $cell $target $top_count $top_mean $slice_insertion]
}
estimate_parasitics -placement
