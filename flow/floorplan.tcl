# ==============================================================================
# floorplan.tcl  Notch and corner blockages, row cut and scan swap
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
# Inner-corner keep-out
# ------------------------------------------------------------------------------

# No cell, repair and clock buffers included, is placed in a square on each
# side of the inner corner. Every wire between the arms turns that corner,
# where the notch obstruction already takes part of the tracks, and cells
# placed up to it took about a quarter of the rest for their own pins, so the
# global route overflowed there. Routing over the squares is not restricted.
set keepout [expr {round($::env(INNER_CORNER_KEEPOUT) * $unit)}]
set keepout_north [list [expr {$notch_right - $keepout}] $notch_top \
                        [expr {$notch_right + $keepout}] [expr {$notch_top + $keepout}]]
set keepout_east  [list $notch_right [expr {$notch_top - $keepout}] \
                        [expr {$notch_right + $keepout}] $notch_top]
odb::dbBlockage_create $block {*}$keepout_north
odb::dbBlockage_create $block {*}$keepout_east

# ------------------------------------------------------------------------------
# Row cut
# ------------------------------------------------------------------------------

# Removes the sites of every row that overlaps the box, keeping the parts on
# either side of it on the row's site grid.
proc cut_rows {block x0 y0 x1 y1} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0} continue
    if {[$box xMin] >= $x1 || [$box xMax] <= $x0} continue

    set site      [$row getSite]
    set site_step [$row getSpacing]
    set name      [$row getName]
    set origin_x  [$box xMin]
    set origin_y  [$box yMin]
    set orient    [$row getOrient]
    set sites     [$row getSiteCount]
    set west      [expr {max(0, ($x0 - $origin_x) / $site_step)}]
    set first     [expr {($x1 - $origin_x + $site_step - 1) / $site_step}]

    odb::dbRow_destroy $row
    if {$west > 0} {
      odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $west $site_step
      set name ${name}_east
    }
    if {$first < $sites} {
      odb::dbRow_create $block $name $site [expr {$origin_x + $first * $site_step}] $origin_y \
        $orient HORIZONTAL [expr {$sites - $first}] $site_step
    }
  }
}

# Rows that cross the notch restart at its right edge, so that no tap, end cap
# or rail lands in it. The row that sits on the notch's top edge is cut too,
# because its lower rail lies half inside the obstruction and would be lost.
cut_rows $block $notch_left $notch_bottom $notch_right [expr {$notch_top + 1}]

# The keep-out has no rows either, so that the taps and end caps of the rows
# beside it stay outside the blockage.
cut_rows $block {*}$keepout_north
cut_rows $block {*}$keepout_east

# ------------------------------------------------------------------------------
# Scan swap
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_swap.tcl]
