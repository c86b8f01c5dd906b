# Scan enable connection

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Connect SE to scan_en and park SI on the flop's own output
# Synthesis ties both low. Parking SI frees the tie cell until the chains are
# stitched after global placement.
set ties {}
set flops 0
foreach flop [$block getInsts] {
  if {![string match SDFH* [[$flop getMaster] getName]]} {
    continue
  }
  foreach pin {SE SI} {
    set net [[$flop findITerm $pin] getNet]
    if {$net ne "NULL" && $net ne $scan_enable} {
      dict set ties [$net getName] $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [[$flop findITerm QN] getNet]
  incr flops
}

# Remove tie cells that now drive nothing
set removed 0
dict for {name net} $ties {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
      incr removed
    }
    odb::dbNet_destroy $net
  }
}

# Refuse flops that have no scan twin
set unswapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend unswapped "[$inst getName] ([$master getName])"
  }
}
if {[llength $unswapped]} {
  utl::error FLW 701 "scan: [llength $unswapped] flops are not scan flops: [lrange $unswapped 0 9]"
}
puts "scan: $flops scan flops on scan_en, $removed tie cells removed"
