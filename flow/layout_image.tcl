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

# Reader B's timing recovery, which a placement region holds in the south
# arm, is highlighted.
select -type Inst -name "u_tr_b.*" -highlight 1

save_image -width 1200 $::env(IMAGE)
