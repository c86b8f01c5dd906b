# Pin connections of a block

read_db $::env(RTM_ODB)
set block [ord::get_db_block]
set handle [open $::env(RTM_PIN_NETS) w]
set pins 0

# Write each cell pin with its net, or - for an open pin
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [string map {\\ ""} [$net getName]]}]
    puts $handle [list $name [[$iterm getMTerm] getName] $net_name]
    incr pins
  }
}
close $handle
puts "pin_nets: $pins pins of [llength [$block getInsts]] cells written"
