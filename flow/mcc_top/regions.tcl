# Placement regions and port buffers, shared by the placement hooks

# A region of the given type holding the instances; returns the group.
proc guide {block name type box instances} {
  if {![llength $instances]} {
    error "place: no instances for the region $name"
  }
  lassign [lmap value $box {$block micronsToDbu $value}] x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $instances {
    $group addInst $inst
  }
  puts "place: region $name holds [llength $instances] instances in {$box}"
  return $group
}

# Buffers on signal ports whose names match the pattern.
proc port_buffers {block pattern} {
  set buffers {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
      }
    }
  }
  return $buffers
}

# Setup repair removes buffers that it finds in the way, port buffers too, so these
# are held dont_touch while it runs.
proc repair_holding_port_buffers {args} {
  set block [ord::get_db_block]
  set held [port_buffers $block *]
  foreach inst $held {
    set_dont_touch [$inst getName]
  }
  repair_timing_helper {*}$args
  foreach inst $held {
    unset_dont_touch [$inst getName]
  }
}
