# Input cones of registers against the cells that a change edits

proc fail {message} {
  puts "eco_cone_check: $message"
  puts "FAIL eco_cone_check: $message"
  exit 1
}

foreach name {RTM_CONE_ODB RTM_CONE_EDITS RTM_CONE_REGISTERS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name is not set or not readable"
  }
}
read_db $::env(RTM_CONE_ODB)
set block [ord::get_db_block]

# Collect every cell that the edits name
set handle [open $::env(RTM_CONE_EDITS)]
set edited {}
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*rtm_eco_(move|connect|disconnect)\s+(\{[^\}]*\}|\S+)} $line -> command cell]} {
    dict set edited [string trim $cell "{}"] 1
  }
}
close $handle
if {![dict size $edited]} {
  fail "no edited cell in $::env(RTM_CONE_EDITS)"
}
dict for {cell value} $edited {
  if {[$block findInst $cell] eq "NULL"} {
    fail "edited cell $cell is not in the block"
  }
}

# Find the flops of each listed register by its name without the cell suffix
set handle [open $::env(RTM_CONE_REGISTERS)]
set registers {}
while {[gets $handle line] >= 0} {
  if {[regexp {^undecided registers (\S+)} $line -> register]} {
    dict set registers $register 1
  }
}
close $handle
if {![dict size $registers]} {
  fail "no register in $::env(RTM_CONE_REGISTERS)"
}
set starts {}
set found {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$.*$} $name {} name
  if {[dict exists $registers $name]} {
    lappend starts $inst
    dict set found $name 1
  }
}
if {[dict size $found] != [dict size $registers]} {
  fail "[expr {[dict size $registers] - [dict size $found]}] of [dict size $registers] registers have no flop in the block"
}

# Walk back from the flops' data pins to flops, macros and ports
set queue {}
foreach inst $starts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}
set visited {}
set nets_seen {}
set hits {}
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  set key [$net getName]
  if {[dict exists $nets_seen $key]} {
    continue
  }
  dict set nets_seen $key 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set driver_name [$driver getName]
    if {[dict exists $visited $driver_name]} {
      continue
    }
    dict set visited $driver_name 1
    if {[dict exists $edited $driver_name]} {
      dict set hits $driver_name 1
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
}

# A listed flop that the edits name is in its own cone
foreach inst $starts {
  if {[dict exists $edited [$inst getName]]} {
    dict set hits [$inst getName] 1
  }
}
puts "eco_cone_check: [dict size $found] registers, [llength $starts] flops, [dict size $visited] driving cells in their input cones, [dict size $edited] edited cells"
if {[dict size $hits]} {
  fail "edited cells in the cones: [join [lsort [dict keys $hits]] {, }]"
}
puts "PASS eco_cone_check: no edited cell in the input cone of any listed register"
exit 0
