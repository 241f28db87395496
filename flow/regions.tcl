# ==============================================================================
# regions.tcl  Placement region of reader B's timing recovery
# ==============================================================================

# Reader B's samples enter on the notch's right edge, and its tables stand in
# the south arm with their pins west. Left to itself, the placer put reader
# B's phase detector, loop filter and accumulator in the west arm above the
# notch, so that the loop turned the inner corner twice. A fence holds every
# cell of u_tr_b between the notch's right edge and the tables' halo, from
# the core's bottom edge up to the inner corner's keep-out. Clock and repair
# buffers added later join no group.

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

lassign $::env(NOTCH_AREA) notch_left notch_bottom notch_right notch_top
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

set table_left ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64" || ![string match *u_tr_b* [$inst getName]]} continue
  set left [[$inst getBBox] xMin]
  if {$table_left eq "" || $left < $table_left} {
    set table_left $left
  }
}
if {$table_left eq ""} {
  utl::error FLW 902 "Reader B's tables are not placed."
}

set x0 [expr {round($notch_right * $unit)}]
set x1 [expr {$table_left - round($halo_x * $unit)}]
set y0 [$core yMin]
set y1 [expr {round(($notch_top - $::env(INNER_CORNER_KEEPOUT)) * $unit)}]

set region [odb::dbRegion_create $block tr_b]
odb::dbBox_create $region $x0 $y0 $x1 $y1
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region tr_b]

set cell_area 0.0
foreach inst [$block getInsts] {
  if {![string match u_tr_b.* [$inst getName]]} continue
  $group addInst $inst
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($unit * $unit)}]
}

set region_area [expr {($x1 - $x0) * ($y1 - $y0) / double($unit * $unit)}]
puts [format "Region tr_b: %d cells of u_tr_b, %.1f um2 in x %.2f to %.2f, y %.2f to %.2f um (%.1f um2, %.1f%%)" \
  [llength [$group getInsts]] $cell_area [expr {$x0 / double($unit)}] [expr {$x1 / double($unit)}] \
  [expr {$y0 / double($unit)}] [expr {$y1 / double($unit)}] $region_area [expr {100.0 * $cell_area / $region_area}]]
