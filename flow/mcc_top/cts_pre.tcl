source $::env(FLOW_COMMON)/clock_gate_vt.tcl

# Clock trunk along the spine, ahead of the tree builder
#
# clk enters on the west edge at the spine's middle. A chain of repeaters carries
# it east to the middle of the four columns, where it splits into a two-level
# H along the spine: one branch a column pitch either way, then half a pitch
# either way to the middle of each column. The four column taps are thus at the
# same distance from the split, and the tree builder grows each column's tree
# from its tap, with the slices' clock pins among the sinks.
source $::env(TOP_OUTLINE_SCRIPT)
set plan [outline::from_db]
set block [ord::get_db_block]
set db [ord::get_db]
lassign [dict get $plan spine] spine_x0 spine_y0 spine_x1 spine_y1
set trunk_y [expr {($spine_y0 + $spine_y1) / 2}]
set trunk_master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]

proc trunk_buffer {block master name x y input_net} {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  set width [$master getWidth]
  set height [$master getHeight]
  set row [$block micronsToDbu 0.27]
  set site [$block micronsToDbu 0.054]
  set dbu_x [expr {([$block micronsToDbu $x] - $width / 2) / $site * $site}]
  set dbu_y [expr {[$block micronsToDbu $y] / $row * $row}]
  $inst setLocation $dbu_x $dbu_y
  $inst setPlacementStatus PLACED
  return $net
}

# column taps
set taps {}
for {set column 0} {$column < 4} {incr column} {
  lassign [outline::slice_origin $plan $column] x
  lappend taps [expr {$x + [dict get $plan slice_width] / 2}]
}
set pitch [dict get $plan column_pitch]
set split_x [expr {([lindex $taps 1] + [lindex $taps 2]) / 2}]

# feed from the port to the split
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  lappend sinks $iterm
}
set feed_step $::env(CLOCK_TRUNK_STEP)
set feed_count [expr {int(ceil(($split_x - $spine_x0) / $feed_step))}]
set net $clock_net
for {set index 0} {$index < $feed_count} {incr index} {
  set x [expr {$spine_x0 + 1.0 + $index * ($split_x - $spine_x0 - 1.0) / $feed_count}]
  set net [trunk_buffer $block $trunk_master clock_feed_$index $x $trunk_y $net]
}
set split_net [trunk_buffer $block $trunk_master clock_split $split_x $trunk_y $net]

# two-level H to the column taps
set tap_nets {}
foreach side {west east} sign {-1 1} {
  set branch_x [expr {$split_x + $sign * $pitch}]
  set branch_net [trunk_buffer $block $trunk_master clock_branch_$side $branch_x $trunk_y $split_net]
  foreach half {-1 1} {
    set column [expr {$side eq "west" ? ($half < 0 ? 0 : 1) : ($half < 0 ? 2 : 3)}]
    set tap_x [expr {$branch_x + $half * $pitch / 2}]
    dict set tap_nets $column [trunk_buffer $block $trunk_master clock_tap_$column $tap_x $trunk_y $branch_net]
  }
}

# Each sink moves to the tap of its column, split halfway between taps.
set moved [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  set x [$block dbuToMicrons [expr {([$box xMin] + [$box xMax]) / 2}]]
  set column 0
  foreach tap [lrange $taps 1 end] previous [lrange $taps 0 end-1] {
    if {$x > ($tap + $previous) / 2} { incr column }
  }
  $iterm disconnect
  $iterm connect [dict get $tap_nets $column]
  dict incr moved $column
}
dict for {column count} $moved {
  utl::info FLW 961 "clock trunk: column $column tap at x [format %.1f [lindex $taps $column]] takes $count sinks"
}

# The trunk's cells are held, so the tree builder keeps them and grows the
# column trees below the taps. Built from the clock port, and not from the tap
# nets alone (-clk_nets), it also balances the clock gates' trees and the slices'
# insertion delays against the plain registers.
set trunk 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_(feed_[0-9]+|split|branch_west|branch_east|tap_[0-3])$} [$inst getName]]} {
    set_dont_touch [$inst getName]
    incr trunk
  }
}
utl::info FLW 962 "clock trunk: $trunk buffers, $feed_count of them from the port to the split"
