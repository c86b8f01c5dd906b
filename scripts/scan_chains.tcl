# Scan chain trace

if {$argc != 2} {
  puts stderr "usage: tclsh scripts/scan_chains.tcl NETLIST.v CHAINS"
  exit 2
}
lassign $argv netlist chains

# Read the netlist
set handle [open $netlist]
set text [read $handle]
close $handle

# Index cell pins by net
# Names are kept as written, with escapes and the space that ends an escaped name trimmed.
proc clean {name} {
  return [string map {"\\" ""} [string trim $name]]
}

set cell_type {}
set drivers {}
set loads {}
set aliases {}
set scan_flops 0
set other_flops 0
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
    dict lappend aliases [clean $right] [clean $left]
    continue
  }
  if {![regexp {^(\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> type instance body]} {
    continue
  }
  set instance [clean $instance]
  dict set cell_type $instance $type
  if {[string match SDF* $type]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $type]} {
    incr other_flops
  }
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    set net [clean $net]
    if {$net eq ""} {
      continue
    }
    if {$pin in {Y QN Q GCLK H L}} {
      dict set drivers $instance $pin $net
    } else {
      dict lappend loads $net [list $instance $pin]
    }
  }
}
puts "trace: $scan_flops scan flops in $netlist"
puts "trace: $other_flops flops or latches without scan"

# Follow a net through buffers and inverters to the next scan input or the port
proc next_link {net port} {
  global cell_type drivers loads aliases
  set pending [list [list $net 0]]
  set found {}
  set visited 0
  while {[llength $pending] && $visited < 4096} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    incr visited
    if {$net eq $port} {
      lappend found [list port $port $inversions]
      continue
    }
    if {[dict exists $aliases $net]} {
      foreach alias [dict get $aliases $net] {
        lappend pending [list $alias $inversions]
      }
    }
    if {![dict exists $loads $net]} {
      continue
    }
    foreach load [dict get $loads $net] {
      lassign $load instance pin
      set type [dict get $cell_type $instance]
      if {$pin eq "SI"} {
        lappend found [list flop $instance $inversions]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $type -> kind]} {
        set output [dict get $drivers $instance Y]
        lappend pending [list $output [expr {$inversions + ($kind eq "INV")}]]
      }
    }
  }
  return $found
}

# Walk each chain from its scan input
set chained {}
set failures 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port "scan_out\[$chain\]"
  set link [next_link "scan_in\[$chain\]" $port]
  set length 0
  set inversions 0
  set status ok
  while {1} {
    if {[llength $link] != 1} {
      set status "branches into [llength $link] scan inputs or ports after $length flops"
      break
    }
    lassign [lindex $link 0] kind name extra
    incr inversions $extra
    if {$kind eq "port"} {
      break
    }
    if {[dict exists $chained $name]} {
      set status "meets $name a second time"
      break
    }
    dict set chained $name $chain
    incr length
    incr inversions
    set link [next_link [dict get $drivers $name QN] $port]
  }
  if {$status ne "ok"} {
    puts "chain $chain error $status"
    incr failures
    continue
  }
  puts "chain $chain length $length inverted [expr {$inversions % 2}]"
}
puts "trace: [dict size $chained] of $scan_flops scan flops chained"
exit [expr {$failures ? 1 : 0}]
