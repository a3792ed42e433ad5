# ECO 1: timeout resets to 32 in place of 16, by rewiring cells of the routed top
#
# Bit 4 of both timeout registers resets to 1 and bit 5 to 0, and synthesis
# gave each register bit its own gates in front of its flop, which hold the
# reset value. We exchange those gates between bits 4 and 5 of each register:
# the gates of bit 5 now drive the flop of bit 4, with bit 4's inputs, and the
# other way round. Every flop keeps its name, its bit and its loads, and the
# scan connections stay, so the chains are unchanged. No cell is added,
# removed, resized or moved: only metal and vias change.

set start $::env(ECO_START)
set out_dir $::env(ECO_OUT)
set report [open $out_dir/eco1_changes.txt w]

read_db $start
set block [ord::get_db_block]

# routing layers and capacities as the flow set them (config.mk, grt_pre.tcl)
set_routing_layers -signal M2-M7
source [file join [file dirname [info script]] grt_pre.tcl]

proc note {text} {
  puts $text
  puts $::report $text
}

proc fail {text} {
  note "ECO FAIL: $text"
  close $::report
  exit 1
}

# Instance names as the netlist gives them, without the database's escapes
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc find_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL" || $iterm eq ""} {
    fail "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB)} $master]
}

proc is_inverter {master} {
  return [regexp {^INV} $master]
}

proc pin_name {iterm} {
  return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# Source register and inversions behind a net, through buffers and inverters
proc source_of {net} {
  set inversions 0
  while {1} {
    set from [driver $net]
    if {$from eq ""} {
      return [list "" $inversions]
    }
    set master [master_of $from]
    if {[is_buffer $master] || [is_inverter $master]} {
      if {[is_inverter $master]} {
        incr inversions
      }
      set net [[pin [$from getInst] A] getNet]
      continue
    }
    if {[[$from getMTerm] getName] eq "QN"} {
      incr inversions
    }
    return [list [plain_name [$from getInst]] $inversions]
  }
}

# Gates that feed the D pin of a flop and nothing else
proc private_cone {flop} {
  set cone {}
  set pending [list [[pin $flop D] getNet]]
  set inside [list $flop]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set from [driver $net]
    if {$from eq ""} {
      continue
    }
    set gate [$from getInst]
    if {$gate in $inside} {
      continue
    }
    set private 1
    foreach load [loads $net] {
      if {[$load getInst] ni $inside && [$load getInst] ni $cone} {
        set private 0
      }
    }
    if {!$private || [[$gate getMaster] getType] ne "CORE" || [string match *DFF* [plain_name $gate]]} {
      continue
    }
    lappend cone $gate
    lappend inside $gate
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return $cone
}

# Register and bit behind a net, as {register bit polarity}, or an empty list
# where the source is not one bit of a register
proc bit_source {net} {
  lassign [source_of $net] source inversions
  if {![regexp {^(.*)\[([0-9]+)\](\$.*)?$} $source -> register bit]} {
    return {}
  }
  return [list $register $bit [expr {$inversions % 2}]]
}

# Input pins of a flop's own gates that take bit BIT of a register from outside
# them, by register and polarity
proc bit_pins {flop bit} {
  set found [dict create]
  set cone [private_cone $flop]
  foreach gate $cone {
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set from [driver [$iterm getNet]]
      if {$from ne "" && [$from getInst] in $cone} {
        continue
      }
      set source [bit_source [$iterm getNet]]
      if {[llength $source] == 0 || [lindex $source 1] != $bit} {
        continue
      }
      set key [list [lindex $source 0] [lindex $source 2]]
      if {[dict exists $found $key]} {
        fail "[plain_name $flop]: two of its pins take [lindex $key 0]\[$bit\]"
      }
      dict set found $key $iterm
    }
  }
  return $found
}

set touched {}
set moved_cells {}
proc move {iterm net} {
  set old [$iterm getNet]
  note "  [pin_name $iterm]: [$old getName] -> [$net getName]"
  lappend ::touched $old $net
  lappend ::moved_cells [$iterm getInst]
  $iterm disconnect
  $iterm connect $net
}

# Exchange the gates in front of bits 4 and 5 of one register: the D pins
# change places, and in each set of gates every input that took bit 4 of a
# register takes bit 5 of it, and the other way round.
proc exchange {flop4 flop5 sources} {
  set pins4 [bit_pins $flop4 4]
  set pins5 [bit_pins $flop5 5]
  if {[lsort [dict keys $pins4]] ne [lsort [dict keys $pins5]]} {
    fail "the gates of [plain_name $flop4] and [plain_name $flop5] take different bits or polarities"
  }
  set registers [lsort -unique [lmap key [dict keys $pins4] {lindex $key 0}]]
  if {$registers ne [lsort $sources]} {
    fail "the gates of [plain_name $flop4] take bits of $registers, not of $sources"
  }
  dict for {key pin4} $pins4 {
    set pin5 [dict get $pins5 $key]
    set net4 [$pin4 getNet]
    set net5 [$pin5 getNet]
    move $pin4 $net5
    move $pin5 $net4
  }
  set d4 [pin $flop4 D]
  set d5 [pin $flop5 D]
  set net4 [$d4 getNet]
  set net5 [$d5 getNet]
  move $d4 $net5
  move $d5 $net4
}

# The four flops
set staging4 [find_inst {u_cfg.timeout_q\[4\]*}]
set staging5 [find_inst {u_cfg.timeout_q\[5\]*}]
set relay4 [find_inst {u_cfg.timeout\[4\]*}]
set relay5 [find_inst {u_cfg.timeout\[5\]*}]

global_route -start_incremental

# The staging flops' gates take the write data of both return channels and
# hold the flop's own value; the relay flops' gates take the staging flop.
note "staging register u_cfg.timeout_q: gates of bits 4 and 5 exchanged"
exchange $staging4 $staging5 {u_cfg.timeout_q u_l2_ret_0.port_data_q u_l2_ret_1.port_data_q}
note "relay register u_cfg.timeout: gates of bits 4 and 5 exchanged"
exchange $relay4 $relay5 {u_cfg.timeout_q}

# Reroute the touched nets alone
set touched [lsort -unique $touched]
note "nets rerouted: [llength $touched]"
foreach net $touched {
  note "  [$net getName]"
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}

# the cells whose pins moved, with 4 um around them, for the picture
set micron [[$block getTech] getDbUnitsPerMicron]
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach inst $moved_cells {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin] / double($micron) - 4)}]
  set y0 [expr {min($y0, [$box yMin] / double($micron) - 4)}]
  set x1 [expr {max($x1, [$box xMax] / double($micron) + 4)}]
  set y1 [expr {max($y1, [$box yMax] / double($micron) + 4)}]
}
note [format "changed area (um): %.1f %.1f %.1f %.1f" $x0 $y0 $x1 $y1]

global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1

close $report
write_db $out_dir/6_1_fill.odb
