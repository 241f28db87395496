# ==============================================================================
# cts_setup.tcl  Unit gates to the root, SRAM clocks held out
# ==============================================================================

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

set root_net [[$block findBTerm clk_sample] getNet]

# ------------------------------------------------------------------------------
# Fences removed before the tree
# ------------------------------------------------------------------------------

# Reader B's fence keeps other cells out, and the tree's buffers join no
# group, so the tree builder left reader B's subtree outside it: three times
# reader A's buffers and six times its clock wire (R97). An inclusive fence
# still kept the buffers out, and leaf nets reached 50 um into it with clock
# slews of 66 ps at TT (R102). Reader B's cells are placed by now, so the
# fence is removed before the tree is built.
foreach region [$block getRegions] {
  set name [$region getName]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  puts "Clock plan: region $name removed"
}

# ------------------------------------------------------------------------------
# Tap-set gates held out of the tree
# ------------------------------------------------------------------------------

# A gate whose output clocks macros alone (the tap-set stores) keeps its
# macros' early clock. Its clock pin is taken off here and fed after the tree is
# built from the net that brings the macro to the early target, so that no
# buffer of the tree builder sits between the gate and the macro.
set ::tapset_gates {}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} continue
  set macro_pins 0
  set other_pins 0
  foreach term [[$gated getNet] getITerms] {
    if {$term eq $gated} continue
    if {[[[$term getInst] getMaster] isBlock]} { incr macro_pins } else { incr other_pins }
  }
  if {$macro_pins == 0 || $other_pins > 0} continue
  set clock_pin [$inst findITerm CLK]
  dict set ::tapset_gates [$inst getName] [[$clock_pin getNet] getName]
  $clock_pin disconnect
}
puts "Clock plan: [dict size $::tapset_gates] macro clock gates held out: [dict keys $::tapset_gates]"

# ------------------------------------------------------------------------------
# Unit gates at the root
# ------------------------------------------------------------------------------

# The gates on the root net stop whole units. They are set in two rows just
# inside the body, north-east of the inner corner and clear of its keep-out,
# so that each unit's subtree starts from the root and the gates' own skew
# stays small.
set unit_gates {}
foreach pin [$root_net getITerms] {
  set inst [$pin getInst]
  if {[[$inst getMaster] isBlock]} continue
  if {[[$pin getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] ne "NULL"} {
    lappend unit_gates $inst
  }
}
set unit_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $unit_gates]

set gate_step_x [expr {round(1.62 * $unit)}]
set gate_step_y [expr {round(0.54 * $unit)}]
lassign $::env(NOTCH_AREA) notch_left notch_bottom notch_right notch_top
set gate_start  [expr {$::env(INNER_CORNER_KEEPOUT) + 1.0}]
set gate_x0     [expr {round(($notch_right + $gate_start) * $unit)}]
set gate_y0     [expr {round(($notch_top + $gate_start) * $unit)}]
# Each unit gate drives its unit's whole subtree, which the tree builder may
# hang on it as several long branches, so the gate gets a strong cell.
set unit_gate_master [[ord::get_db] findMaster $::env(UNIT_GATE_CELL)]
set index 0
foreach inst $unit_gates {
  $inst swapMaster $unit_gate_master
  set column [expr {$index / 2}]
  set row    [expr {$index % 2}]
  $inst setLocation [expr {$gate_x0 + $column * $gate_step_x}] [expr {$gate_y0 + $row * $gate_step_y}]
  $inst setPlacementStatus PLACED
  incr index
}
puts "Clock plan: [llength $unit_gates] unit gates placed at the root as $::env(UNIT_GATE_CELL)"

detailed_placement

# ------------------------------------------------------------------------------
# SRAM clock pins held out of the tree
# ------------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well apart from the registers. Their clock pins are taken off here and hung
# on the register tree after it is built, at a point about 40 ps early.
# A macro behind a held gate stays on the gate's output, and the gate's old
# net stands in as the net that its clock came from.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ne "CLOCK" && [[$pin getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    set gate ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [dict exists $::tapset_gates [[$term getInst] getName]]} {
        set gate [[$term getInst] getName]
      }
    }
    if {$gate ne ""} {
      lappend ::sram_clock_pins [list [$inst getName] [[$pin getMTerm] getName] [dict get $::tapset_gates $gate] $gate]
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$pin getMTerm] getName] [$net getName] ""]
    $pin disconnect
  }
}
puts "Clock plan: [llength $::sram_clock_pins] SRAM clock pins held out"
