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

# ------------------------------------------------------------------------------
# Chain ends on port registers
# ------------------------------------------------------------------------------

# The last flop of a chain drives scan_out, so it becomes a register on a port
# path, held to the port-skew bound of the mean clock arrival. A flop deep in
# a gated lane arrives well after the mean (chain 0 ended behind the unit and
# group gates of reader B, 108 ps late), and no later stage can bring one
# register forward past two gates. Each chain therefore ends on a register
# that is on a mission port path already: the clock tree's port groups and
# the port-skew stage keep those near the mean. A chain that holds none takes
# the nearest one from another chain, which is not that chain's end.
set ::mission_port_registers [dict create]
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name in {clk_sample clk_reg rst_sample_n rst_reg_n scan_en test_mode}} continue
  if {[string match scan_* $name]} continue
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
  }
  foreach end $ends {
    set inst [$block findInst [get_name [get_property $end instance]]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    if {[string match *first_stage* [$inst getName]]} continue
    dict set ::mission_port_registers [$inst getName] 1
  }
}
puts "Mission port registers: [dict size $::mission_port_registers]"

proc is_port_register {inst} {
  dict exists $::mission_port_registers [$inst getName]
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# First the chains that hold a port register end on their last one.
set ends {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set end ""
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {[is_port_register [lindex $flops $index]]} {
      set end [lindex $flops $index]
      break
    }
  }
  lappend ends $end
}

# Then each chain without one takes the nearest free port register of the
# same clock from another chain.
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  if {[lindex $ends $chain] ne ""} continue
  set flops [lindex $chains $chain]
  set last  [lindex $flops end]
  set best  ""
  for {set other 0} {$other < [llength $chains]} {incr other} {
    if {$other == $chain || ($chain < $sample_chains) != ($other < $sample_chains)} continue
    foreach flop [lindex $chains $other] {
      if {![is_port_register $flop] || $flop in $ends} continue
      set gap [distance $flop $last]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $other $flop]
      }
    }
  }
  if {$best eq ""} {
    puts "Scan chain $chain holds no port register and none is free to end it"
    continue
  }
  lassign $best gap other flop
  set donor [lindex $chains $other]
  lset chains $other [lsearch -all -inline -not -exact $donor $flop]
  lset chains $chain [concat $flops [list $flop]]
  lset ends $chain $flop
}

# The chosen end moves to the end of its chain.
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set end [lindex $ends $chain]
  if {$end eq ""} continue
  set flops [lsearch -all -inline -not -exact [lindex $chains $chain] $end]
  lset chains $chain [concat $flops [list $end]]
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
  puts "Scan chain $index: [llength $flops] flops, ending on [[lindex $flops end] getName]"
  incr index
}
