# ==============================================================================
# layout_image.tcl  Picture of the final layout
# ==============================================================================

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The power grid is taken out of the picture, which it would cover at this
# scale. Nothing is written back.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# Nothing is highlighted: openroad's select command does not run without
# its window, so a batch picture shows the layout as drawn.
save_image -width 1200 $::env(IMAGE)
