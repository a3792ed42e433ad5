# ECO 1: timeout resets to 32 in place of 16, by rewiring cells of the routed top
#
# Bit 4 of both timeout registers resets to 1 and bit 5 to 0, and synthesis
# gave each register bit its own reset gates. We swap the roles of bits 4 and 5:
# the staging flop of bit 4, with its reset-to-one gates, takes bit 5 of the
# write data, and the staging flop of bit 5 takes bit 4. The relay flops follow
# their staging flops unchanged, and the loads of the two relay outputs are
# exchanged. Scan connections stay where they are, so the chains are unchanged.
# No cell is added, removed, resized or moved: only metal and vias change.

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
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_scan_pin {iterm} {
  return [expr {[[$iterm getMTerm] getName] in {SI SE}}]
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

# Cone pins that take a bit of the write data, by channel
proc data_pins {flop bit} {
  set found [dict create]
  foreach gate [private_cone $flop] {
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [source_of [$iterm getNet]] source inversions
      if {[regexp "^u_l2_ret_(\[01\])\\.port_data_q\\\[$bit\\\]" $source -> channel]} {
        if {[dict exists $found $channel]} {
          fail "[$flop getName]: two cone pins take channel $channel bit $bit"
        }
        dict set found $channel [list $iterm [expr {$inversions % 2}]]
      }
    }
  }
  if {[dict size $found] != 2} {
    fail "[$flop getName]: [dict size $found] cone pins take write data bit $bit"
  }
  return $found
}

# The net past a flop's output where its functional loads part from the scan
# path, and the polarity of that net
proc output_tap {flop} {
  set net [[pin $flop QN] getNet]
  set inversions 1
  while {1} {
    set all [loads $net]
    if {[llength $all] == 1} {
      set master [master_of [lindex $all 0]]
      if {[is_buffer $master] || [is_inverter $master]} {
        if {[is_inverter $master]} {
          incr inversions
        }
        set net [[pin [[lindex $all 0] getInst] Y] getNet]
        continue
      }
    }
    return [list $net [expr {$inversions % 2}]]
  }
}

proc functional_loads {net} {
  set found {}
  foreach load [loads $net] {
    if {![is_scan_pin $load]} {
      lappend found $load
    }
  }
  return $found
}

set touched {}
proc move {iterm net} {
  set old [$iterm getNet]
  note "  [pin_name $iterm]: [$old getName] -> [$net getName]"
  lappend ::touched $old $net
  $iterm disconnect
  $iterm connect $net
}

# The four flops
set staging4 [find_inst {u_cfg.timeout_q\[4\]*}]
set staging5 [find_inst {u_cfg.timeout_q\[5\]*}]
set relay4 [find_inst {u_cfg.timeout\[4\]*}]
set relay5 [find_inst {u_cfg.timeout\[5\]*}]

# Each relay flop must take its own staging flop's output
foreach {relay staging} [list $relay4 $staging4 $relay5 $staging5] {
  lassign [source_of [[pin $relay D] getNet]] source inversions
  set cone [private_cone $relay]
  set feeds 0
  foreach gate $cone {
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq [[pin $staging QN] getNet]} {
        incr feeds
      }
    }
  }
  if {$feeds != 1} {
    fail "[$relay getName] does not take [$staging getName] through its own gates"
  }
}

global_route -start_incremental

# Staging flops: exchange the write data bits between the two cones
note "staging registers: write data bits 4 and 5 exchanged"
set pins4 [data_pins $staging4 4]
set pins5 [data_pins $staging5 5]
foreach channel {0 1} {
  lassign [dict get $pins4 $channel] pin4 polarity4
  lassign [dict get $pins5 $channel] pin5 polarity5
  if {$polarity4 != $polarity5} {
    fail "channel $channel: bits 4 and 5 reach the cones with opposite polarity"
  }
  set net4 [$pin4 getNet]
  set net5 [$pin5 getNet]
  move $pin4 $net5
  move $pin5 $net4
}

# Relay flops: exchange the functional loads of the two outputs
note "relay registers: functional loads of bits 4 and 5 exchanged"
lassign [output_tap $relay4] tap4 polarity4
lassign [output_tap $relay5] tap5 polarity5
if {$polarity4 != $polarity5} {
  fail "the relay outputs of bits 4 and 5 part from the scan path with opposite polarity"
}
set loads4 [functional_loads $tap4]
set loads5 [functional_loads $tap5]
if {[llength $loads4] == 0 || [llength $loads5] == 0} {
  fail "a relay output has no functional load"
}
foreach iterm $loads4 {
  move $iterm $tap5
}
foreach iterm $loads5 {
  move $iterm $tap4
}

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
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1

close $report
write_db $out_dir/6_1_fill.odb
