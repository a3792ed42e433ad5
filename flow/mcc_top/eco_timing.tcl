# Timing ECO on the routed top: SLVT on the worst paths into register inputs
# that miss the setup target, then a buffer or delay cell in front of each
# register input that misses the hold target at the fast corner
#
# Timing reads the flow's final extraction with the project's SDC, as sign-off
# does. For hold, each endpoint takes the first cell of ECO_HOLD_CELLS that
# lifts its hold slack to ECO_HOLD_TARGET while its setup slack at the slow
# corner stays at or above ECO_SETUP_FLOOR. Only the new cells move in
# legalisation, and only the nets whose pins changed are routed again. A new
# cell also lightens the net that it leaves, which brings other endpoints on
# that net forward, so passes follow, each on a fresh extraction, until no
# endpoint is below the target.

set out_dir $::env(ECO_OUT)
set hold_target $::env(ECO_HOLD_TARGET)
set setup_floor $::env(ECO_SETUP_FLOOR)
set setup_target $::env(ECO_SETUP_TARGET)
set report [open $out_dir/eco_changes.txt w]

proc note {text} {
  puts $text
  puts $::report $text
}

proc fail {text} {
  note "ECO FAIL: $text"
  close $::report
  exit 1
}

proc ps {value} {
  return [format %.2f $value]
}

# Input pins along the worst path into an endpoint, the endpoint first, for
# hold (slack_min) or setup (slack_max). The walk goes back through the input
# with the least slack of each driving cell, and stops at a register, a block,
# a port or a cell with no inputs.
proc worst_path {iterm slack_property} {
  set found [list $iterm]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      break
    }
    set worst ""
    set worst_slack 1e30
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set slack [get_property [get_pins [$input getName]] $slack_property]
      if {$slack ne "" && $slack < $worst_slack} {
        set worst $input
        set worst_slack $slack
      }
    }
    if {$worst eq ""} {
      break
    }
    lappend found $worst
    set iterm $worst
  }
  return $found
}

proc hold_path {iterm} {
  return [worst_path $iterm slack_min]
}

# Design, corners and parasitics
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set micron [[$block getTech] getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source [file join [file dirname [info script]] rc.tcl]
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

# Routing layers and capacities as the flow set them
set_routing_layers -signal M2-M7
source [file join [file dirname [info script]] grt_pre.tcl]

proc ends_below {limit {delay min} {corner fast}} {
  set found {}
  foreach path_end [sta::find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
                      -slack_max $limit] {
    lappend found [get_full_name [$path_end pin]]
  }
  return $found
}

note "hold target [ps $hold_target] ps at the fast corner, setup floor [ps $setup_floor] ps at the slow corner"

# Setup first: on each register input under ECO_SETUP_TARGET at the slow
# corner, LVT and RVT cells of its worst path become SLVT, the nearest to the
# register first, while hold through each swapped cell stays at the hold
# target. The flavours share their footprints and pins, so no wire changes.
note "setup target [ps $setup_target] ps at the slow corner"
set swapped 0
set setup_ends [ends_below $setup_target max slow]
note "endpoints below the setup target: [llength $setup_ends]"
foreach name $setup_ends {
  set end_pin [get_pins $name]
  set end_iterm [$block findITerm $name]
  if {$end_iterm eq "NULL" || $end_iterm eq ""} {
    fail "$name is not a register input"
  }
  set setup_before [get_property $end_pin slack_max]
  foreach iterm [lrange [worst_path $end_iterm slack_max] 1 end] {
    if {[get_property $end_pin slack_max] >= $setup_target} {
      break
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
      continue
    }
    set twin [get_lib_cells -quiet */${stem}SL]
    if {$twin eq ""} {
      continue
    }
    set output ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal]} {
        set output [get_pins [$other getName]]
      }
    }
    replace_cell [get_cells [$inst getName]] $twin
    if {[get_property $output slack_min] < $hold_target} {
      replace_cell [get_cells [$inst getName]] [get_lib_cells */$master]
      continue
    }
    note "$name: [$inst getName] $master -> ${stem}SL"
    incr swapped
  }
  note "$name: setup [ps $setup_before] -> [ps [get_property $end_pin slack_max]] ps"
}
note "cells swapped to SLVT: $swapped"

# Fillers out, so the new cells find room; their masters go back in at the end
set fill_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill_masters [[$inst getMaster] getName]
  }
}
set fill_masters [lsort -unique $fill_masters]
remove_fillers

set index 0
set all_added {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set ends [ends_below $hold_target]
  note "pass $pass: endpoints below the target: [llength $ends]"
  if {[llength $ends] == 0} {
    break
  }
  global_route -start_incremental
  set touched {}
  set added {}
  foreach name $ends {
    set end_pin [get_pins $name]
    set end_iterm [$block findITerm $name]
    if {$end_iterm eq "NULL" || $end_iterm eq ""} {
      fail "$name is not a register input"
    }
    set hold_before [get_property $end_pin slack_min]
    set setup_before [get_property $end_pin slack_max]

    # A round mends the worst hold path: the cell goes in front of the pin on it
    # with the most setup slack through it, so that the paths which set the
    # register's setup keep their slack where they can. Another round follows
    # while a second path into the register still falls short.
    for {set round 0} {[get_property $end_pin slack_min] < $hold_target} {incr round} {
      if {$round == 4} {
        fail "$name: hold [ps [get_property $end_pin slack_min]] ps after four cells"
      }
      set site ""
      set site_setup -1e30
      foreach iterm [hold_path $end_iterm] {
        set setup [get_property [get_pins [$iterm getName]] slack_max]
        if {$setup ne "" && $setup > $site_setup} {
          set site $iterm
          set site_setup $setup
        }
      }
      set site_name [$site getName]
      set site_pin [get_pins $site_name]
      lappend touched [$site getNet]

      # The smallest cell first, then the next in its place while the path
      # through the pin falls short
      set cells $::env(ECO_HOLD_CELLS)
      insert_buffer -buffer_cell [get_lib_cells */[lindex $cells 0]] -load_pins $site_pin \
        -buffer_name eco_hold_$index -net_name eco_hold_$index
      incr index
      set buffer ""
      foreach other [[$site getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set buffer [$other getInst]
        }
      }
      if {$buffer eq ""} {
        fail "$name: the inserted cell was not found"
      }
      foreach cell $cells {
        if {[[$buffer getMaster] getName] ne $cell} {
          replace_cell [get_cells [$buffer getName]] [get_lib_cells */$cell]
        }
        set setup [expr {min([get_property $end_pin slack_max], [get_property $site_pin slack_max])}]
        if {$setup < $setup_floor} {
          break
        }
        if {[get_property $site_pin slack_min] >= $hold_target} {
          break
        }
      }
      if {$setup < $setup_floor || [get_property $site_pin slack_min] < $hold_target} {
        # An endpoint that already meets hold is left as it was.
        set last [[$buffer getMaster] getName]
        set original [[$buffer findITerm A] getNet]
        set made [$site getNet]
        $site disconnect
        $site connect $original
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $made
        if {$hold_before < 0 || $round > 0} {
          fail "$name: $last at $site_name leaves setup [ps $setup] ps and hold [ps [get_property $site_pin slack_min]] ps"
        }
        note "$name: left at hold [ps $hold_before] ps, since $last at $site_name would leave setup [ps $setup] ps"
        break
      }
      note "$name: [$buffer getName] [[$buffer getMaster] getName] in front of $site_name"
      lappend added $buffer
      lappend touched [$site getNet]
    }
    note "$name: hold [ps $hold_before] -> [ps [get_property $end_pin slack_min]] ps,\
   setup [ps $setup_before] -> [ps [get_property $end_pin slack_max]] ps"
  }

  # Legalisation moves the new cells alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $added {
    set box [$inst getBBox]
    note [format "%s at %.3f %.3f" [$inst getName] [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]]
  }
  lappend all_added {*}$added

  # Reroute the nets whose pins changed
  set touched [lsort -unique $touched]
  note "nets rerouted: [llength $touched]"
  foreach net $touched {
    note "  [$net getName]"
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 1

  # The next pass times the new wires
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out_dir/eco_pass_$pass.spef
  read_spef -corner slow $out_dir/eco_pass_$pass.spef
  read_spef -corner fast $out_dir/eco_pass_$pass.spef
}

set missed [ends_below 0]
if {[llength $missed] > 0} {
  fail "[llength $missed] endpoints still miss hold, such as [lindex $missed 0]"
}
note "cells added: [llength $all_added]"

filler_placement $fill_masters
global_connect

close $report
write_db $out_dir/6_1_fill.odb
