# Keep-outs for the plain channels and stepping B's east strip, then taps in every row left
source $::env(TOP_OUTLINE_SCRIPT)
set plan [outline::from_db]
set block [ord::get_db_block]
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
set slice_width [dict get $plan slice_width]
set slice_height [dict get $plan slice_height]

# The keep-outs lose their rows as well, so that neither taps nor fill go there.
proc keep_out {block box} {
  lassign [lmap value $box {$block micronsToDbu $value}] x0 y0 x1 y1
  create_blockage -region $box
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= $y0 || [$bounds yMin] >= $y1 || [$bounds xMax] <= $x0 || [$bounds xMin] >= $x1} continue
    set name [$row getName]
    set site [$row getSite]
    set step [$row getSpacing]
    set orient [$row getOrient]
    lassign [$row getOrigin] row_x row_y
    set row_end [$bounds xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $row_x) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient HORIZONTAL $west_sites $step
    }
    set east_x [expr {$row_x + int(ceil(double($x1 - $row_x) / $step)) * $step}]
    set east_sites [expr {($row_end - $east_x) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east_sites $step
    }
  }
}

# plain channels between neighbouring slices of a row
foreach row {0 4} {
  for {set column 0} {$column < 3} {incr column} {
    lassign [outline::slice_origin $plan [expr {$row + $column}]] x y
    lassign [outline::slice_origin $plan [expr {$row + $column + 1}]] next_x
    keep_out $block [list [expr {$x + $slice_width}] $y $next_x [expr {$y + $slice_height}]]
  }
}

# Stepping A keeps stepping B's east strip, and B's core margin, free of cells.
set east_b [expr {[dict get $plan east_edge_b] - $core_x0}]
if {$core_x1 > $east_b} {
  keep_out $block [list $east_b $core_y0 $core_x1 $core_y1]
}

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
