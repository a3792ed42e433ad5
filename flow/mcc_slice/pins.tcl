# Pin placement. Core pins go along the north (core-side) edge, spine pins are
# centred on the south edge, both on M5 and in bus order from west to east, so
# that the top reaches every bus with straight vertical wires. Bits ascend
# from west to east.

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

proc bus_pins {block name} {
    if {[$block findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
            lappend bits [list $index [$bterm getName]]
        }
    }
    if {![llength $bits]} {
        utl::error FLW 931 "pin placement: no port $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# M5 tracks start at 0.012 um with a pitch of 0.048 um. A pin may not stand on
# the M5 power straps, which reach both edges, so tracks within reach of a
# strap pair are skipped; the group then starts earlier by half the skips to
# stay centred.
proc place_row {block names width y tracks} {
    set track_offset 0.012
    set track_pitch 0.048
    set strap_offset $::env(SLICE_STRAP_OFFSET)
    set strap_pitch $::env(SLICE_STRAP_PITCH)
    set strap_span [expr {2 * $::env(SLICE_STRAP_WIDTH) + $::env(SLICE_STRAP_SPACING)}]
    set clearance 0.06
    set pins {}
    foreach name $names {
        lappend pins {*}[bus_pins $block $name]
    }
    set count [llength $pins]
    set last_track [expr {int(($width - $track_offset) / $track_pitch)}]

    set shift 0
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        set first [expr {round(($width - ($count - 1) * $tracks * $track_pitch) / 2.0 / $track_pitch) - $shift}]
        set places {}
        set track $first
        set skipped 0
        while {[llength $places] < $count && $track <= $last_track} {
            set x [expr {$track_offset + $track * $track_pitch}]
            set phase [expr {fmod($x - $strap_offset + $strap_pitch, $strap_pitch)}]
            if {$track >= 0 && ($phase < $strap_span + $clearance || $phase > $strap_pitch - $clearance)} {
                incr track
                incr skipped
                continue
            }
            lappend places $x
            incr track $tracks
        }
        set shift [expr {$skipped / 2}]
    }
    if {[llength $places] < $count || [lindex $places 0] < 0} {
        utl::error FLW 932 "pin placement: $count pins do not fit a $width um edge"
    }
    foreach pin $pins x $places {
        place_pin -pin_name $pin -layer M5 -location [list $x $y] -force_to_die_boundary
    }
    return $count
}

# core side, every fourth M5 track
set core {
    core_fill_data core_fill_mask core_fill_row core_fill_valid core_fill_credit
    core_done_valid core_done_phase
    core_req_ready core_req_valid core_req_desc
}
set placed [place_row $block $core $width $height 4]

# spine side, every second M5 track, with the beat data in the middle
set spine {
    lookup_tile lookup_phase lookup_beats lookup_partners lookup_slot lookup_valid lookup_ready
    release_valid release_buffer
    beat_data beat_valid beat_buffer beat_slot beat_index beat_last
    rst_n clk scan_en scan_in scan_out
}
incr placed [place_row $block $spine $width 0 2]

set ports [llength [$block getBTerms]]
set supplies 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        incr supplies
    }
}
if {$placed != $ports - $supplies} {
    utl::error FLW 933 "pin placement: $placed of [expr {$ports - $supplies}] signal ports placed"
}
