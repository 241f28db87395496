# ==============================================================================
# scan_stitch.tcl  Scan chains stitched by location
# ==============================================================================

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# First global placement
# ------------------------------------------------------------------------------

# The ports are fixed at the floorplan, so the flow skips this placement. It is
# run here without timing to give the flops the locations that order the chains.
global_placement -density $::env(PLACE_DENSITY)

# ------------------------------------------------------------------------------
# Flops by domain, in serpentine order
# ------------------------------------------------------------------------------

# Bands of 5.4 um are swept east and west in turn.
proc serpentine {instances} {
  set band_height [expr {5.4 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $instances {
    lassign [$inst getLocation] x y
    set band [expr {$y / int($band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

proc scan_flops_of {clock} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  serpentine $flops
}

set sample_flops   [scan_flops_of clk_sample]
set register_flops [scan_flops_of clk_reg]

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Chains 0 to 14 share the clk_sample flops in equal runs, chain 15 holds the
# clk_reg flops, so no chain crosses a domain.
set chains {}
set sample_chains 15
set count [llength $sample_flops]
for {set chain 0} {$chain < $sample_chains} {incr chain} {
  set first [expr {$chain * $count / $sample_chains}]
  set last  [expr {($chain + 1) * $count / $sample_chains - 1}]
  lappend chains [lrange $sample_flops $first $last]
}
lappend chains $register_flops

# A chain must not end on the first stage of a synchronizer, whose output
# would reach scan_out unsettled. Such a flop trades places with the nearest
# flop before it.
proc move_end {flops} {
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $flops $index] getName]]} break
  }
  if {$index < 0 || $index == $last} { return $flops }
  set end [lindex $flops $last]
  lset flops $last [lindex $flops $index]
  lset flops $index $end
  return $flops
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port  [$block findBTerm $name]
  set net   [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $pin connect $net
  }
  return $net
}

# scan_out is tied low until now. The port moves to the last flop's output,
# and a tie cell left without loads goes.
proc drive_port {name net} {
  set port [[ord::get_db_block] findBTerm $name]
  set old  [$port getNet]
  $port disconnect
  $port connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]] > 0} return
  set loads 0
  foreach pin [$old getITerms] {
    if {[$pin isInputSignal]} { incr loads }
  }
  if {$loads == 0} {
    foreach pin [$old getITerms] {
      set inst [$pin getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    odb::dbNet_destroy $old
  }
}

set index 0
foreach flops $chains {
  set flops [move_end $flops]
  set previous [port_net "scan_in\[$index\]"]
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $flop]
  }
  drive_port "scan_out\[$index\]" $previous
  puts "Scan chain $index: [llength $flops] flops"
  incr index
}
