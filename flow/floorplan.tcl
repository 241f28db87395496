# ==============================================================================
# floorplan.tcl  Notch blockage, row cut and scan swap
# ==============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set unit  [$block getDbUnitsPerMicron]

lassign $::env(NOTCH_AREA) left bottom right top
set notch [lmap value [list $left $bottom $right $top] {expr {round($value * $unit)}}]
lassign $notch notch_left notch_bottom notch_right notch_top

# ------------------------------------------------------------------------------
# Notch blockage
# ------------------------------------------------------------------------------

# The front end owns the notch, so nothing is placed or routed there on any
# layer, the power grid included.
odb::dbBlockage_create $block {*}$notch

# The ADC and clock pins sit on the notch's inner edges, M5 on the top edge
# and M4 on the right edge. On those layers, and on V4 between them, the
# obstruction stops 0.2 um short of the pin edge, because an obstruction that
# touches a pin is a short and an end-of-line fault to the router. A layer
# keeps its full extent along the edge that it could run beside.
set clearance [expr {round(0.2 * $unit)}]
set short_top   [list $notch_left $notch_bottom $notch_right [expr {$notch_top - $clearance}]]
set short_right [list $notch_left $notch_bottom [expr {$notch_right - $clearance}] $notch_top]
set short_both  [list $notch_left $notch_bottom [expr {$notch_right - $clearance}] [expr {$notch_top - $clearance}]]

foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  switch [$layer getName] {
    M4      { odb::dbObstruction_create $block $layer {*}$short_right }
    M5      { odb::dbObstruction_create $block $layer {*}$short_top }
    V4      { odb::dbObstruction_create $block $layer {*}$short_both }
    default { odb::dbObstruction_create $block $layer {*}$notch }
  }
}

# ------------------------------------------------------------------------------
# Row cut
# ------------------------------------------------------------------------------

# Rows that cross the notch restart at its right edge, so that no tap, end cap
# or rail lands in it. The row that sits on the notch's top edge is cut too,
# because its lower rail lies half inside the obstruction and would be lost.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > $notch_top || [$box yMax] <= $notch_bottom} continue

  set site      [$row getSite]
  set site_step [$row getSpacing]
  set name      [$row getName]
  set origin_y  [$box yMin]
  set orient    [$row getOrient]
  set first     [expr {($notch_right - [$box xMin] + $site_step - 1) / $site_step}]
  set origin_x  [expr {[$box xMin] + $first * $site_step}]
  set sites     [expr {[$row getSiteCount] - $first}]

  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $site_step
  }
}

# ------------------------------------------------------------------------------
# Scan swap
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_swap.tcl]
