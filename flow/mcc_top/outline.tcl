# Outline of mcc_top, worked out from the slice outline for either stepping
#   tclsh outline.tcl SLICE_LEF STEPPING die|core   prints DIE_AREA or CORE_AREA for the flow
#   tclsh outline.tcl SLICE_LEF STEPPING sources    prints sign-off's feed points under the bumps

namespace eval outline {
  variable site 0.054
  variable row 0.27
  # slice origins sit on the M5 track pitch as well as the site grid
  variable column_grid 0.432
  variable margin 1.08
  variable west_strip 35.0
  variable channel 10.0
  variable east_margin 5.0
  variable port_strip 4.32
  variable stepping_b_share 0.10

  # Bumps stand 50 um apart on each rail: VDD from (12.5, 12.5) on, VSS offset by
  # 25 um both ways. The power mesh and sign-off's feed points follow them.
  variable bump_pitch 50.0
  variable first_bump 12.5
  variable pad_size 16.0

  # The densest spine section, just west of the table, is sized for 1,740 signals
  # east to west on the M4 and M6 tracks. At 80% of the tracks (a 60 um spine) the
  # first global route overflowed around the pending table, so we plan on 65%.
  variable spine_signals 1740
  variable spine_track_share 0.65
  variable m4_pitch 0.048
  variable m6_pitch 0.064
}

proc outline::up {value grid} {
  um [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# rounded to the database unit, so that printed and compared values agree
proc outline::um {value} {
  expr {round($value * 1000) / 1000.0}
}

proc outline::spine_height {} {
  variable spine_signals
  variable spine_track_share
  variable m4_pitch
  variable m6_pitch
  variable row
  set tracks_per_um [expr {1.0 / $m4_pitch + 1.0 / $m6_pitch}]
  up [expr {$spine_signals / ($spine_track_share * $tracks_per_um)}] $row
}

# Every figure of the floorplan in microns, keyed by name.
proc outline::compute {slice_width slice_height stepping} {
  variable site
  variable row
  variable column_grid
  variable margin
  variable west_strip
  variable channel
  variable east_margin
  variable port_strip
  variable stepping_b_share

  set slice_height [up $slice_height $row]
  set spine [spine_height]
  set pitch [up [expr {$slice_width + $channel}] $column_grid]
  set x0 [up [expr {$margin + $west_strip}] $column_grid]

  set width_b_least [expr {$x0 + 3 * $pitch + $slice_width + $east_margin + $margin}]
  set width_a [up [expr {$width_b_least / (1.0 - $stepping_b_share)}] [expr {10 * $site}]]
  set width_b [um [expr {(1.0 - $stepping_b_share) * $width_a}]]
  set height [um [expr {2 * $margin + 2 * $port_strip + 2 * $slice_height + $spine}]]

  switch -- $stepping {
    a { set width $width_a }
    b { set width $width_b }
    default { error "outline: stepping must be a or b, not '$stepping'" }
  }

  set south_y [um [expr {$margin + $port_strip}]]
  set spine_y [um [expr {$south_y + $slice_height}]]
  set north_y [um [expr {$spine_y + $spine}]]

  dict create \
    stepping $stepping \
    die [list 0 0 $width $height] \
    core [list $margin $margin [um [expr {$width - $margin}]] [um [expr {$height - $margin}]]] \
    width_a $width_a width_b $width_b height $height \
    slice_width $slice_width slice_height $slice_height \
    column_pitch $pitch column_x0 $x0 \
    channel [um [expr {$pitch - $slice_width}]] \
    south_y $south_y north_y $north_y \
    spine [list $margin $spine_y [um [expr {$width_b - $margin}]] $north_y] \
    west_strip [list $margin $margin $x0 [expr {$height - $margin}]] \
    east_edge_b $width_b
}

# Bump centres of one rail inside the die, as {x y} pairs.
proc outline::bumps {plan net} {
  variable bump_pitch
  variable first_bump
  lassign [dict get $plan die] x0 y0 x1 y1
  set start [expr {$first_bump + ($net eq "VSS" ? $bump_pitch / 2 : 0)}]
  set found {}
  for {set x $start} {$x < $x1} {set x [expr {$x + $bump_pitch}]} {
    for {set y $start} {$y < $y1} {set y [expr {$y + $bump_pitch}]} {
      lappend found [list $x $y]
    }
  }
  return $found
}

# Feed points on the M9 strap under each pad: its middle and 6 um either way, inside the die.
proc outline::feed_points {plan net} {
  variable pad_size
  lassign [dict get $plan die] x0 y0 x1 y1
  set points {}
  foreach bump [bumps $plan $net] {
    lassign $bump x y
    foreach offset [list [expr {-$pad_size * 3 / 8}] 0 [expr {$pad_size * 3 / 8}]] {
      set point_y [expr {$y + $offset}]
      if {$point_y > $y0 + 1 && $point_y < $y1 - 1} {
        lappend points [list $x $point_y]
      }
    }
  }
  return $points
}

# Lower left corner and orientation of slice c (0-3 north row, 4-7 south row).
proc outline::slice_origin {plan index} {
  set column [expr {$index % 4}]
  set x [um [expr {[dict get $plan column_x0] + $column * [dict get $plan column_pitch]}]]
  if {$index < 4} {
    list $x [dict get $plan north_y] R0
  } else {
    list $x [dict get $plan south_y] MX
  }
}

# The plan of the loaded design, from the slice master that the flow read.
proc outline::from_db {} {
  set block [ord::get_db_block]
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster mcc_slice]
    if {$master ne "NULL"} {
      set width [$block dbuToMicrons [$master getWidth]]
      set height [$block dbuToMicrons [$master getHeight]]
      return [compute $width $height $::env(STEPPING)]
    }
  }
  error "outline: the design has no mcc_slice master"
}

proc outline::lef_size {lef macro} {
  set in_macro 0
  set file [open $lef]
  while {[gets $file line] >= 0} {
    if {[regexp "^\\s*MACRO\\s+$macro\\s*$" $line]} { set in_macro 1 }
    if {$in_macro && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      close $file
      return [list $width $height]
    }
  }
  close $file
  error "outline: no SIZE of $macro in $lef"
}

if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  lassign $argv lef stepping key
  set plan [outline::compute {*}[outline::lef_size $lef mcc_slice] $stepping]
  if {$key eq "sources"} {
    foreach net {VDD VSS} {
      set points [lmap point [outline::feed_points $plan $net] {format {["M9", %.2f, %.2f]} {*}$point}]
      puts "sources.$net = \[\n  [join $points ",\n  "],\n\]"
    }
  } else {
    puts [join [dict get $plan $key]]
  }
}
