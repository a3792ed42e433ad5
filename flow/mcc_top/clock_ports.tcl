# Registers behind late input ports, toward the mean clock arrival
#
# An input's budget counts from the mean clock arrival at the registers
# (at_mean_arrival in the SDC). The registers and clock gates that the inputs
# named in CLOCK_LATE_PORTS reach (the L2 request ports' ready inputs, 550 ps
# after the clock by their budget) stood about 25 ps ahead of that mean on the
# tree, which took those 25 ps from their paths (run record speed-01). On each
# leaf net, the sinks among them that stand more than CLOCK_LATE_TOLERANCE ps
# ahead of the mean get a buffer of their own: the size in CLOCK_SLICE_BUFFERS
# that delays them most without taking them, or any register that a clock
# gate among them clocks, more than CLOCK_LATE_LIMIT ps past the clock's mean;
# none where no size does. A gate's registers stand a subtree below it: on
# the first layouts at 909 ps the queues' entry gates were delayed by 65 ps
# and their entry registers, which sign-off counts among the port registers,
# came out 63 ps past the mean, over its bound of 5% of the period (run
# record speed-02). Arrivals are those of the slow corner, midway between
# early and late, as in clock_balance.tcl, which defines clock_arrival_ps.
set block [ord::get_db_block]

set all_arrivals {}
foreach register [all_registers -clock clk] {
  if {[get_property $register ref_name] eq "mcc_slice"} continue
  set pin [lindex [get_pins -quiet -of_objects $register -filter "is_register_clock"] 0]
  if {$pin eq ""} continue
  set arrival [clock_arrival_ps [get_full_name $pin]]
  if {$arrival ne ""} {
    lappend all_arrivals $arrival
  }
}
if {![llength $all_arrivals]} {
  error "clock ports: no register of clk has a clock arrival"
}
set clock_mean [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]

# sink clock pins by the net that clocks them
set by_net [dict create]
foreach end [get_fanout -from [get_ports $::env(CLOCK_LATE_PORTS)] -endpoints_only -flat] {
  set inst [get_cells -quiet -of_objects $end]
  if {$inst eq "" || [get_property $inst ref_name] eq "mcc_slice"} continue
  set clock_pin [lindex [get_pins -quiet -of_objects $inst -filter "name == CLK"] 0]
  if {$clock_pin eq ""} continue
  set net [get_full_name [get_nets -of_objects $clock_pin]]
  if {[dict exists $by_net $net] && [get_full_name $clock_pin] in [dict get $by_net $net]} continue
  dict lappend by_net $net [get_full_name $clock_pin]
}

# Register clock pins behind a clock gate's output, through the tree's
# buffers and any gate below it.
proc gated_register_pins {block inst_name} {
  set found {}
  set nets [list [[[$block findInst $inst_name] findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[$master isSequential]} {
        lappend found [$inst getName]/[[$iterm getMTerm] getName]
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}

# the latest arrival among the pins and the registers behind the gates among them
proc latest_arrival_ps {pins gated} {
  set latest ""
  foreach pin [concat $pins $gated] {
    set arrival [clock_arrival_ps $pin]
    if {$arrival eq ""} {
      error "clock ports: no clock arrival at $pin"
    }
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  }
  return $latest
}

proc mean_arrival_ps {pins} {
  set sum 0.0
  foreach pin $pins {
    set arrival [clock_arrival_ps $pin]
    if {$arrival eq ""} {
      error "clock ports: no clock arrival at $pin"
    }
    set sum [expr {$sum + $arrival}]
  }
  expr {$sum / [llength $pins]}
}

set index 0
dict for {net pins} $by_net {
  set arrival [mean_arrival_ps $pins]
  set gated {}
  foreach pin $pins {
    set inst_name [get_full_name [get_cells -of_objects [get_pins $pin]]]
    if {[string match ICG* [[[$block findInst $inst_name] getMaster] getName]]} {
      lappend gated {*}[gated_register_pins $block $inst_name]
    }
  }
  if {$clock_mean - $arrival <= $::env(CLOCK_LATE_TOLERANCE)} {
    utl::info FLW 975 [format "clock ports: %d sinks on %s at %.0f ps, mean %.0f, left as they are" \
      [llength $pins] $net $arrival $clock_mean]
    continue
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[[$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]] findITerm CLK] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [$block dbuToMicrons [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
  set y [$block dbuToMicrons [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set name clock_port_delay_$index
  incr index
  set buffer [insert_buffer -buffer_cell [lindex $::env(CLOCK_SLICE_BUFFERS) 0] -load_pins [get_pins $pins] \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net]
  set buffer_name [get_full_name $buffer]
  set best ""
  foreach cell $::env(CLOCK_SLICE_BUFFERS) {
    replace_cell $buffer_name $cell
    estimate_parasitics -placement
    set delayed [mean_arrival_ps $pins]
    if {$delayed > $clock_mean + $::env(CLOCK_LATE_LIMIT)} continue
    if {[latest_arrival_ps $pins $gated] > $clock_mean + $::env(CLOCK_LATE_LIMIT)} continue
    if {$best eq "" || $delayed > [lindex $best 1]} {
      set best [list $cell $delayed]
    }
  }
  if {$best eq ""} {
    # every size takes them too far past the mean: the sinks go back to their own net
    set buffer_inst [$block findInst $buffer_name]
    set input_net [[$buffer_inst findITerm A] getNet]
    set output_net [[$buffer_inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $buffer_inst} {
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $buffer_inst
    odb::dbNet_destroy $output_net
    estimate_parasitics -placement
    utl::info FLW 975 [format "clock ports: %d sinks on %s at %.0f ps, mean %.0f; every size passes %.0f, none kept" \
      [llength $pins] $net $arrival $clock_mean [expr {$clock_mean + $::env(CLOCK_LATE_LIMIT)}]]
    continue
  }
  lassign $best cell delayed
  replace_cell $buffer_name $cell
  estimate_parasitics -placement
  set_dont_touch $buffer_name
  utl::info FLW 975 [format "clock ports: %d sinks on %s from %.0f to %.0f ps by %s, mean %.0f" \
    [llength $pins] $net $arrival $delayed $cell $clock_mean]
}
