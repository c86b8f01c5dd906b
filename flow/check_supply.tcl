# Supply connection check

set block [ord::get_db_block]

# Find supply pins left off a net
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      incr loose
    }
  }
}
if {$loose} {
  utl::error FLW 711 "supply: $loose supply pins are on no net"
}

# Check that each supply net is one piece that reaches its pins
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning]} {
    utl::error FLW 712 "supply: $net grid is not connected"
  }
  puts "supply: $net grid connected"
}
