# Spine units where the data flow puts them, then a first placement for the scan order
source $::env(TOP_OUTLINE_SCRIPT)
source [file join [file dirname $::env(TOP_OUTLINE_SCRIPT)] regions.tcl]
set plan [outline::from_db]
set block [ord::get_db_block]
lassign [dict get $plan die] die_x0 die_y0 die_x1 die_y1
set spine [dict get $plan spine]

proc cells_named {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} { lappend found $inst }
  }
  return $found
}

# Combinational cells in the fan-in of the given registers, back to the nearest
# registers, ports or blocks. Synthesis names only the registers after their
# unit, so this is how a unit's logic is found in the flat netlist.
proc fan_in_cone {instances} {
  set cone [dict create]
  set visited [dict create]
  set nets {}
  foreach inst $instances {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {[dict exists $visited $net] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [dict exists $cone $inst]} continue
      dict set cone $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
      }
    }
  }
  dict keys $cone
}

# A box as tall as the spine, centred on x, wide enough for the cells at the density.
proc spine_box {block instances x density spine} {
  lassign $spine x0 y0 x1 y1
  set area 0.0
  foreach inst $instances {
    set master [$inst getMaster]
    set area [expr {$area + [$block dbuToMicrons [$master getWidth]] * [$block dbuToMicrons [$master getHeight]]}]
  }
  set width [expr {max(4.0, $area / ($density * ($y1 - $y0)))}]
  list [expr {$x - $width / 2}] $y0 [expr {$x + $width / 2}] $y1
}

# The pending table sits in the middle of the spine, at the channel between columns 1
# and 2, with the lookup registers and arbiter that close its one-cycle merge loop.
# Its region takes the compare and merge logic too: with the registers alone, that
# logic spread 50 um either side and its wires overflowed the spine at the region's
# edges. A density of 0.45 leaves room for the pins of the wide compare.
lassign [outline::slice_origin $plan 1] column1_x
set table_x [expr {$column1_x + [dict get $plan slice_width] + [dict get $plan channel] / 2}]
set table [concat [cells_named $block u_pending.*] [cells_named $block u_lookup_arb.*]]
set table [concat $table [fan_in_cone $table]]
guide $block pending_table INCLUSIVE [spine_box $block $table $table_x $::env(TABLE_DENSITY) $spine] $table

# Each L2 request queue sits in the west strip beside its port's pins, at the strip's
# north end for port 0 and its south end for port 1. Its ready input, 550 ps after
# the clock by the port's budget, steers the queue's pop, count and entry clock gates
# in the cycle it arrives; placed by the data flow toward the pending table, the queue
# stood 85 um from its pins and the ready input lost about 55 ps on that wire (run
# record speed-01). The box is as wide as the strip and as tall as the queue's cells
# need at the density, centred on its pins' span and held inside the core.
lassign [dict get $plan west_strip] strip_x0 strip_y0 strip_x1 strip_y1
foreach port {0 1} {
  set queue [cells_named $block u_l2_req_${port}.*]
  set queue [concat $queue [fan_in_cone $queue]]
  set grouped {}
  foreach inst $queue {
    if {[$inst getGroup] eq "NULL"} { lappend grouped $inst }
  }
  set pin_y {}
  foreach bterm [$block getBTerms] {
    if {![string match l2_${port}_req_* [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend pin_y [$block dbuToMicrons [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {![llength $pin_y]} {
    error "place: no pins l2_${port}_req_*"
  }
  set area 0.0
  foreach inst $grouped {
    set master [$inst getMaster]
    set area [expr {$area + [$block dbuToMicrons [$master getWidth]] * [$block dbuToMicrons [$master getHeight]]}]
  }
  set height [expr {$area / ($::env(L2_QUEUE_DENSITY) * ($strip_x1 - $strip_x0))}]
  set centre [expr {([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2}]
  set y0 [expr {max($strip_y0, min($strip_y1 - $height, $centre - $height / 2))}]
  guide $block l2_request_$port INCLUSIVE [list $strip_x0 $y0 $strip_x1 [expr {$y0 + $height}]] $grouped
}

# The spine register stands about 170 um from the west edge, so that no stage of the
# return path has more than about 270 um of wire.
set spine_register [concat [cells_named $block u_xbar.spine_*] [cells_named $block u_xbar.gen_spine*]]
guide $block spine_register INCLUSIVE [spine_box $block $spine_register 170.0 0.5 $spine] $spine_register

# pass-through stages about 150 um from each end
set pass_in [cells_named $block u_passthru.east_stage_q*]
set pass_out [cells_named $block u_passthru.west_stage_q*]
guide $block pass_in INCLUSIVE [spine_box $block $pass_in [expr {$die_x1 - 150.0}] 0.5 $spine] $pass_in
guide $block pass_out INCLUSIVE [spine_box $block $pass_out [expr {$die_x0 + 150.0}] 0.5 $spine] $pass_out

# The flow skips its own placement without ports, since every pin is placed. This
# one only orders the scan chains, and the timing-driven placement starts afresh.
global_placement -skip_io -density [place_density_with_lb_addon]
source $::env(FLOW_COMMON)/scan_stitch.tcl
