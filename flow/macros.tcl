# ==============================================================================
# macros.tcl  SRAM placement by region of the data flow
# ==============================================================================

# The kit's SRAMs have every pin on their left edge. R0 turns the pins west and
# MY turns them east, and MX and R180 flip those upside down. Rotated
# orientations would lay the M4 power pins parallel to the M5 straps, which
# then could not reach them, so they are not used.

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set size [expr {[$die xMax] / double($unit)}]
lassign $::env(NOTCH_AREA) notch_left notch_bottom notch
set arm [expr {$size - $notch}]

# Distances in um: from the die edge, between stacked macros, the clear band
# along a pin edge, and the macro-free square at the inner corner.
set edge   1.08
set gap    2.16
set band   10.0
set corner 10.0

# Finds the one macro of the master whose name matches the pattern and
# places it with its lower left corner at x, y.
proc place_sram {master pattern x y orient} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "Macro $master $pattern matches [llength $found] instances."
  }
  place_macro -macro_name [lindex $found 0] -location [list $x $y] -orientation $orient
}

set table_width   16.72
set table_height  21.60
set buffer_width   8.36
set tapset_width  33.25
set tapset_height 46.80

# ------------------------------------------------------------------------------
# Reader A tables: west edge, low in the west arm, pins east
# ------------------------------------------------------------------------------

# The interpolator sits between the tables and reader A's pins on the notch.
set x $edge
set y [expr {$notch + $corner}]
place_sram fakeram7_128x64 *u_tr_a*u_table_0* $x $y MY
set y [expr {$y + $table_height + $gap}]
place_sram fakeram7_128x64 *u_tr_a*u_table_1* $x $y MY

# ------------------------------------------------------------------------------
# Reader B tables: south edge, middle of the south arm, pins west
# ------------------------------------------------------------------------------

set x [expr {$notch + 0.45 * $arm}]
set y $edge
place_sram fakeram7_128x64 *u_tr_b*u_table_0* $x $y R0
set y [expr {$y + $table_height + $gap}]
place_sram fakeram7_128x64 *u_tr_b*u_table_1* $x $y R0

# ------------------------------------------------------------------------------
# Tap sets: north edge, pins facing control between them
# ------------------------------------------------------------------------------

# A tap set's read word leaves from the lowest 12.3 um of its pin edge and its
# write word from 19.5 to 31.8 um up, every M4 track a pin. Set A is flipped
# (R180, pins still east), because with both sets upright the two read words
# and the two write words left on the same rows and crossed the control
# region at the same heights, where the global route overflowed. Flipped, A's
# read word runs along the top of the region, which the other words leave
# free, and its write word shares 7.7 um of rows with B's instead of 12.2.
set y [expr {$size - $edge - $tapset_height}]
set x [expr {$edge + $table_width + $band + $gap}]
place_sram fakeram7_64x256 *u_control*u_tapset_a* $x $y R180

set x [expr {$size - $edge - $tapset_width}]
place_sram fakeram7_64x256 *u_control*u_tapset_b* $x $y R0

# ------------------------------------------------------------------------------
# Elastic buffers: beyond the inner corner
# ------------------------------------------------------------------------------

# The aligner sits along the south arm's inner end. Every wire between the
# two arms passes the inner corner, so buffer A stands twice the corner
# clearance east of it. At one clearance the global route overflowed along
# its pin edge. Half the corner clearance above the notch keeps both buffers
# below the tap sets. Reader A's side of the aligner is placed between the
# two buffers, with the output stage south of it, so buffer A's pins face
# east. Facing west, they were reached round the macro, and an inclusive
# region that held the side west of the buffer left 20 tracks of global-route
# overflow and lost 3 ps of setup and hold.
set y [expr {$notch + $corner / 2}]
set x [expr {$notch + 2 * $corner}]
place_sram fakeregfile_64x64 *u_aligner*u_buffer_a* $x $y MY

# Reader B's side of the aligner is placed east of buffer B, so its pins face
# east too, with the clear band beyond them.
set x [expr {$x + $buffer_width + 2 * $band}]
place_sram fakeregfile_64x64 *u_aligner*u_buffer_b* $x $y MY

# ------------------------------------------------------------------------------
# Channels beside the elastic buffers
# ------------------------------------------------------------------------------

# The macros block M1 to M4, so a wire that crosses an elastic buffer from
# west to east has only M6 over it, and the M6 straps take part of that. The
# wires between the logic on either side of buffer A used every M6 track over
# it, and the global route overflowed there by one track. Above and below
# each buffer a band without rows (BUFFER_CHANNEL um high, as wide as the
# buffer and its side halo) has no cells and so none of the grid's M2 to M5
# vias, and its horizontal tracks on M2, M4 and M6 take the wires that go
# round the buffer. The platform's halo leaves only 2 um.
source [file join [file dirname [info script]] rows.tcl]
set side    [expr {round($::env(MACRO_ROWS_HALO_X) * $unit)}]
set channel [expr {round($::env(BUFFER_CHANNEL) * $unit)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $side}]
  set x1 [expr {[$box xMax] + $side}]
  foreach {y0 y1} [list [$box yMax] [expr {[$box yMax] + $channel}] \
                        [expr {[$box yMin] - $channel}] [$box yMin]] {
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    cut_rows $block $x0 $y0 $x1 $y1
  }
}


# ------------------------------------------------------------------------------
# Placement region of reader B's timing recovery
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] regions.tcl]
