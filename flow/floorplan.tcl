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

# The wires between the west arm and the rest of the block run east along the
# notch's top edge to the corner, in the first rows above it. Wherever rows
# are, the M2 to M5 vias of the grid take part of the horizontal tracks at
# each M5 strap, every 2.7 um, so these rows were as full as the routes
# allowed, and the global route overflowed in them 6 to 12 um west of the
# corner. A band without rows (INNER_CORNER_BAND, height and length in um)
# runs along the notch's top edge from the corner square westwards and leaves
# those tracks to the wires. Its length ends short of the ADC pins. The same
# band along the notch's right edge, in the south arm, left reader B's clock
# paths to its port registers 70 to 110 ps late, and is not used.
lassign $::env(INNER_CORNER_BAND) band_height band_length
set band_north [list [expr {$notch_right - round($band_length * $unit)}] $notch_top \
                     [expr {$notch_right - $keepout}] [expr {$notch_top + round($band_height * $unit)}]]
odb::dbBlockage_create $block {*}$band_north

# ------------------------------------------------------------------------------
# Row cut
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] rows.tcl]

# Rows that cross the notch restart at its right edge, so that no tap, end cap
# or rail lands in it. The row that sits on the notch's top edge is cut too,
# because its lower rail lies half inside the obstruction and would be lost.
cut_rows $block $notch_left $notch_bottom $notch_right [expr {$notch_top + 1}]

# The keep-out and the band have no rows either, so that the taps and end caps of the rows
# beside it stay outside the blockage.
cut_rows $block {*}$keepout_north
cut_rows $block {*}$keepout_east
cut_rows $block {*}$band_north

# ------------------------------------------------------------------------------
# Scan swap
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_swap.tcl]
