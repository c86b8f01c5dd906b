# Scan chain stitching

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Trace a clock pin back through gates and buffers to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
        foreach pin {CLK A} {
          if {[$inst findITerm $pin] ne "NULL"} {
            set input [$inst findITerm $pin]
            break
          }
        }
        break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Match names without the escapes that odb keeps before brackets
proc is_first_stage {name} {
  set name [string map {\\ ""} $name]
  return [expr {[string match *.first_stage* $name] || [string match {u_*_reset.stage\[0\]*} $name]}]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 721 "scan: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Sort the scan flops into clock domains
set domains {core_clk {0 12} rx_clk {13 13} tx_clk {14 14} ring_clk {15 15}}
set flops {}
# Spare flops stay off the chains, with SE and SI tied, so that a metal-only
# change can take one without breaking a chain
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    utl::error FLW 722 "scan: [$inst getName] is clocked from '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# Order a strip north on its west half and back south on its east half
# Every chain then starts and ends near the scan pins on the south edge.
proc order_strip {strip} {
  set strip [lsort -real -index 1 $strip]
  set half [expr {[llength $strip] / 2}]
  set north [lsort -real -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -real -decreasing -index 2 [lrange $strip $half end]]
  return [concat $north $south]
}

# Keep a synchronizer first stage off the end of the chain
proc move_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![is_first_stage [[lindex $chain $index 0] getName]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 723 "scan: a chain holds only synchronizer first stages"
  }
  set entry [lindex $chain $index]
  set chain [lreplace $chain $index $index]
  return [linsert $chain end $entry]
}

# Stitch one chain from its scan_in port to its scan_out port
proc stitch {chain index} {
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$index\]"]
  foreach entry $chain {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_[$flop getId]"]
      $output connect $previous
    }
  }

  # Free the scan output from its tie cell and drive it from the last flop
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $previous
}

set longest 0
dict for {clock span} $domains {
  lassign $span first last
  if {![dict exists $flops $clock]} {
    utl::error FLW 724 "scan: no flop is clocked by $clock"
  }
  set members [lsort -real -index 1 [dict get $flops $clock]]
  set count [expr {$last - $first + 1}]
  set total [llength $members]
  for {set chain 0} {$chain < $count} {incr chain} {
    set from [expr {$chain * $total / $count}]
    set to [expr {($chain + 1) * $total / $count - 1}]
    set ordered [move_end [order_strip [lrange $members $from $to]]]
    set index [expr {$first + $chain}]
    stitch $ordered $index
    set length [llength $ordered]
    set longest [expr {max($longest, $length)}]
    puts "scan: chain $index on $clock holds $length flops, ends on [[lindex $ordered end 0] getName]"
  }
}
if {$longest > 1000} {
  utl::error FLW 725 "scan: the longest chain holds $longest flops, over 1,000"
}
