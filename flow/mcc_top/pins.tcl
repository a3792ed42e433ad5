# Pins by interface and edge
#   north: cores 0-3, each pin straight over the slice pin that it feeds
#   south: cores 4-7, likewise under the mirrored slices
#   west:  L2 port 0 above the spine, L2 port 1 below it; clocks, resets, scan and pt_out in the spine
#   east:  pt_in, each bit level with its pt_out bit, so that the bus runs straight on M6
source $::env(TOP_OUTLINE_SCRIPT)
set plan [outline::from_db]
set block [ord::get_db_block]
lassign [dict get $plan die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $plan spine] spine_x0 spine_y0 spine_x1 spine_y1

set m4_offset 0.012
set m4_pitch 0.048
set m5_pitch 0.048
set m6_offset 0.016
set m6_pitch 0.064

proc on_track {value offset pitch} {
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

proc bus_bits {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  lsort -dictionary $names
}

proc place_west {name layer y} {
  place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
}

proc place_east {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# core pins over the slices
set core_spacing [expr {4 * $m5_pitch}]
for {set core 0} {$core < 8} {incr core} {
  set edge_y [expr {$core < 4 ? $die_y1 : $die_y0}]
  set used {}
  set loose {}
  foreach name [bus_bits $block "core${core}_*"] {
    set bterm [$block findBTerm $name]
    set x ""
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "mcc_slice"} {
          set box [$iterm getBBox]
          set x [$block dbuToMicrons [expr {([$box xMin] + [$box xMax]) / 2}]]
          break
        }
      }
    }
    if {$x eq ""} {
      lappend loose $name
      continue
    }
    place_pin -pin_name $name -layer M5 -location [list $x $edge_y] -force_to_die_boundary
    lappend used $x
  }
  if {![llength $used]} {
    error "pins: no pin of core $core reaches a slice"
  }

  # Ports that reach no slice (reserved descriptor bits) continue the row past its east end.
  set x [expr {[tcl::mathfunc::max {*}$used] + $core_spacing}]
  foreach name $loose {
    place_pin -pin_name $name -layer M5 -location [list $x $edge_y] -force_to_die_boundary
    set x [expr {$x + $core_spacing}]
  }
}

# L2 ports, the return data nearest the spine; layers alternate so each has twice the spacing
set l2_spacing 0.192
foreach port {0 1} {
  set order [concat \
    [bus_bits $block "l2_${port}_ret_data*"] \
    [bus_bits $block "l2_${port}_ret_hdr*"] \
    [bus_bits $block "l2_${port}_ret_valid"] \
    [bus_bits $block "l2_${port}_ret_credit"] \
    [bus_bits $block "l2_${port}_req_valid"] \
    [bus_bits $block "l2_${port}_req_ready"] \
    [bus_bits $block "l2_${port}_req_data*"]]
  # port 0 climbs from the spine's north side, port 1 descends from its south side
  set step [expr {$port == 0 ? $l2_spacing : -$l2_spacing}]
  set y [expr {$port == 0 ? $spine_y1 + 2.0 : $spine_y0 - 2.0}]
  set index 0
  foreach name $order {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    set y_track [expr {$layer eq "M4" ? [on_track $y $m4_offset $m4_pitch] : [on_track $y $m6_offset $m6_pitch]}]
    place_west $name $layer $y_track
    set y [expr {$y + $step}]
    incr index
  }
}

# pass-through bus on M6 across the spine, pt_out west and pt_in east at the same height
set pt_spacing [expr {3 * $m6_pitch}]
set pt_out [bus_bits $block "pt_out*"]
set pt_in [bus_bits $block "pt_in*"]
set pt_span [expr {([llength $pt_out] - 1) * $pt_spacing}]
set y [on_track [expr {($spine_y0 + $spine_y1 - $pt_span) / 2}] $m6_offset $m6_pitch]
foreach out $pt_out in $pt_in {
  place_west $out M6 $y
  place_east $in M6 $die_x1 $y
  set y [expr {$y + $pt_spacing}]
}

# clocks, resets and scan on M4 at the spine's middle, clk in the centre
set control [concat \
  [bus_bits $block "scan_in*"] \
  {scan_en ref_rst_n ref_clk clk rst_n} \
  [bus_bits $block "scan_out*"]]
set control_spacing [expr {4 * $m4_pitch}]
set clk_index [lsearch $control clk]
set y [expr {($spine_y0 + $spine_y1) / 2 - $clk_index * $control_spacing}]
foreach name $control {
  place_west $name M4 [on_track $y $m4_offset $m4_pitch]
  set y [expr {$y + $control_spacing}]
}

if {![all_pins_placed]} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { puts "pins: [$bterm getName] has no place" }
  }
  error "pins: some ports have no place"
}
