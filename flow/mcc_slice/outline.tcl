# Prints the slice outline "width height core_bottom core_top" in um: the standard cells take the
# given utilization of the core outside the two SRAM footprints, at the given
# width to height ratio. The outline never gets narrower than the two SRAMs
# with their keep-outs and the middle channel (write path and hold-buffer
# strips), nor lower than an SRAM with its keep-out and the rows above it.
lassign $argv cell_area utilization aspect keep_out min_middle min_top
set sram_width 33.25
set sram_height 46.8
set core_area [expr {$cell_area / ($utilization / 100.0) + 2 * $sram_width * $sram_height}]

set height [expr {sqrt($core_area / $aspect)}]
set width [expr {$aspect * $height}]
set least_width [expr {2 * ($sram_width + $keep_out) + $min_middle}]
set least_height [expr {$sram_height + $keep_out + $min_top}]
if {$width < $least_width} {
    set width $least_width
    set height [expr {$core_area / $width}]
}
if {$height < $least_height} {
    set height $least_height
    set width [expr {max($least_width, $core_area / $height)}]
}

# Widths step by 0.432 um (sites and M5 tracks agree), heights by two rows.
# The die has one row of margin at the north and south edges (see config.mk).
set width [expr {ceil($width / 0.432) * 0.432}]
set height [expr {ceil($height / 0.54) * 0.54 + 0.54}]
puts [format "%.3f %.3f %.3f %.3f" $width $height 0.27 [expr {$height - 0.27}]]
