# Load splitting on nets with a long routed tree
#
# The ECO's repair_design sees placement estimates, not the extracted route.
# On the release candidate's routed block, 204 load pins read over 90% of
# their 320 ps slew limit on the extracted wires, and repair_design found 10
# violations. The worst net, net8503, runs from its driver 31 um south, 30 um
# east, 22 um north and 35 um back west before it reaches the loads next to
# the driver, so the slew at those loads (0.326 ns after the ECO) comes from
# the wire's resistance and a stronger driver barely moves it. The cure is a
# smaller tree: the loads are split in two groups by place, and the group
# farther from the driver is driven by a new buffer at its centre. A net of
# fewer than four loads gets a repeater halfway along instead.

# Return the worst slew of a pin, rise or fall, in the library's time unit
proc rtm_pin_slew {pin} {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Return the signal nets with a load pin over the given fraction of the limit,
# each as a list of the STA net and its worst load slew
proc rtm_slow_nets {limit fraction} {
  set nets {}
  foreach net [get_nets *] {
    set dbnet [sta::sta_to_db_net $net]
    if {[$dbnet isSpecial] || [$dbnet getSigType] ne "SIGNAL"} {
      continue
    }
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [rtm_pin_slew $pin]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $fraction * $limit} {
      lappend nets [list $net $worst]
    }
  }
  return $nets
}

# Split the loads of one net into a near and a far group
# Two-means on the load positions, seeded with the two loads farthest apart,
# in a fixed order so that a run repeats. The group whose centre is farther
# from the driver moves behind the new buffer.
proc rtm_split_net {sta_net} {
  set block [ord::get_db_block]
  set net [sta::sta_to_db_net $sta_net]
  set name [$net getName]
  set driver ""
  set loads {}
  foreach pin [get_pins -quiet -of_objects $sta_net] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        lassign [$inst getLocation] x y
      }
      lappend loads [list $pin $x $y [get_full_name $pin]]
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]] > 0} {
    puts "split: $name left as it is (a port or no cell driver)"
    return 0
  }
  if {[$net isDoNotTouch] || [[$driver getInst] isDoNotTouch] || [[[$driver getInst] getMaster] isBlock]} {
    puts "split: $name left as it is (dont_touch, or driven by a macro)"
    return 0
  }
  lassign [$driver getAvgXY] ok dx dy
  if {!$ok} {
    lassign [[$driver getInst] getLocation] dx dy
  }
  # A net of one to three loads is a long wire: a repeater halfway between
  # the driver and the loads' centre quarters each half's wire delay.
  if {[llength $loads] < 4} {
    set sx 0
    set sy 0
    set moved {}
    foreach load $loads {
      lappend moved [lindex $load 0]
      incr sx [lindex $load 1]
      incr sy [lindex $load 2]
    }
    set n [llength $loads]
    set at [list [expr {($dx + $sx / $n) / 2}] [expr {($dy + $sy / $n) / 2}]]
    return [rtm_buffer_loads $net $moved $at $n]
  }
  set loads [lsort -index 3 $loads]
  # Seeds: the two loads farthest apart
  set best -1
  set seeds {}
  foreach a $loads {
    foreach b $loads {
      set d [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
      if {$d > $best} {
        set best $d
        set seeds [list [lrange $a 1 2] [lrange $b 1 2]]
      }
    }
  }
  for {set round 0} {$round < 10} {incr round} {
    set groups {{} {}}
    foreach load $loads {
      lassign $load pin x y
      set d0 [expr {abs($x - [lindex $seeds 0 0]) + abs($y - [lindex $seeds 0 1])}]
      set d1 [expr {abs($x - [lindex $seeds 1 0]) + abs($y - [lindex $seeds 1 1])}]
      set g [expr {$d1 < $d0 ? 1 : 0}]
      lset groups $g [concat [lindex $groups $g] [list $load]]
    }
    set centres {}
    foreach group $groups {
      if {[llength $group] == 0} {
        break
      }
      set sx 0
      set sy 0
      foreach load $group {
        incr sx [lindex $load 1]
        incr sy [lindex $load 2]
      }
      lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
    if {[llength $centres] < 2 || $centres eq $seeds} {
      break
    }
    set seeds $centres
  }
  if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} {
    puts "split: $name left as it is (its loads form one group)"
    return 0
  }
  set far 0
  set d0 [expr {abs($dx - [lindex $seeds 0 0]) + abs($dy - [lindex $seeds 0 1])}]
  set d1 [expr {abs($dx - [lindex $seeds 1 0]) + abs($dy - [lindex $seeds 1 1])}]
  if {$d1 > $d0} {
    set far 1
  }
  set moved {}
  foreach load [lindex $groups $far] {
    lappend moved [lindex $load 0]
  }
  return [rtm_buffer_loads $net $moved [lindex $seeds $far] [llength $loads]]
}

# Drive the given load pins of a net from a new buffer at the given place
# The buffer and its net are made in the database, and the timer follows the
# database's edits; insert_buffer crashed in its naming on this block. The
# buffer's strength follows the number of loads that it takes over, as
# repair_design would size it; the ECO's repair_design runs after this.
proc rtm_buffer_loads {net moved at total} {
  set block [ord::get_db_block]
  set count [llength $moved]
  if {$count <= 16} {
    set cell BUFx4f_ASAP7_75t_R
  } elseif {$count <= 48} {
    set cell BUFx8_ASAP7_75t_R
  } else {
    set cell BUFx12f_ASAP7_75t_R
  }
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 753 "split: $cell is not in the libraries"
  }
  set index 0
  while {[$block findInst rtm_split_$index] ne "NULL" || [$block findNet rtm_split_net_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $master rtm_split_$index]
  set branch [odb::dbNet_create $block rtm_split_net_$index]
  $buffer setLocation {*}$at
  $buffer setPlacementStatus PLACED
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      [$buffer findITerm [$mterm getName]] connect $net
    } else {
      [$buffer findITerm [$mterm getName]] connect $branch
    }
  }
  foreach pin $moved {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $branch
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "split: %s, %d loads, %d moved behind rtm_split_%d (%s) at (%.1f, %.1f) um" [$net getName] $total \
    $count $index $cell [expr {double([lindex $at 0]) / $dbu}] [expr {double([lindex $at 1]) / $dbu}]]
  return 1
}

# Split every net whose routed slew is over the fraction of the limit
proc rtm_split_slow_nets {limit fraction} {
  set split 0
  set slow [lsort -index 1 -real -decreasing [rtm_slow_nets $limit $fraction]]
  puts [format "split: %d nets have a load over %.0f%% of the %.0f ps slew limit" [llength $slow] \
    [expr {100.0 * $fraction}] $limit]
  foreach entry $slow {
    lassign $entry net slew
    puts [format "split: %s reads %.1f ps" [get_full_name $net] $slew]
    incr split [rtm_split_net $net]
  }
  puts "split: $split nets split"
  return $split
}
