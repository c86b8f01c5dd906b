# Spare cluster table

read_db $::env(RTM_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Gather each cluster's box, cells and flops
set clusters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_[0-9]+)_[ab]_(.*)$} $name -> cluster rest]} {
    continue
  }
  if {![$inst isPlaced]} {
    puts "spare_table: $name is not placed"
    exit 1
  }
  set box [$inst getBBox]
  if {![dict exists $clusters $cluster]} {
    dict set clusters $cluster [dict create x0 [$box xMin] y0 [$box yMin] x1 [$box xMax] y1 [$box yMax] \
      cells 0 core_clk 0 rx_clk 0 tx_clk 0 ring_clk 0]
  }
  dict with clusters $cluster {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    incr cells
    if {[regexp {^flop_(core_clk|rx_clk|tx_clk|ring_clk)_} $rest -> clock]} {
      incr $clock
    }
  }
}
if {[dict size $clusters] == 0} {
  puts "spare_table: no spare cluster in $::env(RTM_ODB)"
  exit 1
}

# Print the table for the integration notes
puts ".. list-table::"
puts "   :header-rows: 1"
puts "   :widths: 16 26 12 46"
puts ""
puts "   * - Cluster"
puts "     - Centre (um)"
puts "     - Cells"
puts "     - Flops"
set total 0
foreach cluster [lsort [dict keys $clusters]] {
  dict with clusters $cluster {
    set flops {}
    foreach clock {core_clk rx_clk tx_clk ring_clk} {
      if {[set $clock]} {
        lappend flops "[set $clock] on $clock"
      }
    }
    puts "   * - ``$cluster``"
    puts [format "     - %.1f, %.1f" [expr {($x0 + $x1) / 2.0 / $units}] [expr {($y0 + $y1) / 2.0 / $units}]]
    puts "     - $cells"
    puts "     - [join $flops {, }]"
    incr total $cells
  }
}
puts ""
puts "spare_table: [dict size $clusters] clusters, $total cells"
