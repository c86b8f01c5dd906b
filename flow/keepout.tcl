# South-west keep-out

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set side [expr {[$die dy] / 4}]
set x_min [$die xMin]
set y_min [$die yMin]
set x_max [expr {$x_min + $side}]
set y_max [expr {$y_min + $side}]

# Block placement
odb::dbBlockage_create $block $x_min $y_min $x_max $y_max

# Block routing on every layer up to the top routing layer
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set blocked {}
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if {$type eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    odb::dbObstruction_create $block $layer $x_min $y_min $x_max $y_max
    lappend blocked [$layer getName]
  } elseif {$type eq "CUT" && [$layer getUpperLayer] ne "NULL" && [[$layer getUpperLayer] getRoutingLevel] <= $top_level} {
    odb::dbObstruction_create $block $layer $x_min $y_min $x_max $y_max
    lappend blocked [$layer getName]
  }
}

# Cut the rows back to the keep-out edge
# Rows left under the keep-out would take tap and filler cells. The first row
# above it is cut too, since its lower rail would straddle the keep-out edge.
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > $y_max || [$box xMin] >= $x_max} {
    continue
  }
  set site [$row getSite]
  set pitch [$row getSpacing]
  set name [$row getName]
  set orient [$row getOrient]
  set origin_y [$box yMin]
  set sites [expr {([$box xMax] - $x_max) / $pitch}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x_max $origin_y $orient HORIZONTAL $sites $pitch
  incr cut
}

puts [format "keep-out: %.2f um square at the south-west corner, %d rows cut, blocked %s" \
  [expr {double($side) / $units}] $cut [join $blocked " "]]
