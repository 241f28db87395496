# ==============================================================================
# abstract.tcl  LEF abstract with the L outline, and netlist
# ==============================================================================

set views  $::env(VIEWS)
set design $::env(DESIGN)

read_db $::env(LAYOUT_IN)

set block [ord::get_db_block]
set unit  [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set size  [expr {[$die xMax] / $unit}]
lassign $::env(NOTCH_AREA) notch_left notch_bottom notch_right notch_top

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$design.v

# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------

# The notch is removed from the block before the abstract is written, so
# that its obstruction on every layer does not reach the abstract.
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] <= round($notch_right * $unit) && [$box yMax] <= round($notch_top * $unit)} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_abstract_lef $views/$design.raw.lef

# The outline is an L, which LEF gives as rectangles on the OVERLAP layer.
# Tools that place the front end in the notch then see no overlap.
set outline [format "    LAYER OVERLAP ;\n      RECT %.3f %.3f %.3f %.3f ;\n      RECT %.3f %.3f %.3f %.3f ;\n" \
  0.0 $notch_top $size $size $notch_right 0.0 $size $notch_top]

set input [open $views/$design.raw.lef]
set text  [read $input]
close $input

# Obstructions grown across the notch's edges are cut back to the L, on the
# side that keeps more of the shape.
set lines {}
set in_obs 0
foreach line [split $text "\n"] {
  if {[string trim $line] eq "OBS"} { set in_obs 1 }
  if {$in_obs && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head x1 y1 x2 y2 tail]
      && $x1 < $notch_right && $y1 < $notch_top} {
    set keep_x [expr {($x2 - max($x1, $notch_right)) * ($y2 - $y1)}]
    set keep_y [expr {($x2 - $x1) * ($y2 - max($y1, $notch_top))}]
    if {$keep_x <= 0 && $keep_y <= 0} continue
    if {$keep_x >= $keep_y} {
      set x1 $notch_right
    } else {
      set y1 $notch_top
    }
    set line "$head$x1 $y1 $x2 $y2$tail"
  }
  lappend lines $line
}
set text [join $lines "\n"]
set obs_end [string last "  END\nEND $design" $text]
if {$obs_end >= 0 && [string first "  OBS\n" $text] >= 0} {
  set text "[string range $text 0 [expr {$obs_end - 1}]]$outline[string range $text $obs_end end]"
} else {
  set text [string map [list "END $design" "  OBS\n$outline  END\nEND $design"] $text]
}
set output [open $views/$design.lef w]
puts -nonewline $output $text
close $output
file delete $views/$design.raw.lef
