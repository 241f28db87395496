# ==============================================================================
# cts_finish.tcl  SRAM and port-register clocks, timing repair
# ==============================================================================

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latency of a rise at a pin in one scene, midway between early and late
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "(clk_sample ^) r "
  set at [string first $head $text]
  if {$at < 0} { return "" }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc is_tree_cell {inst} {
  regexp {^(BUF|INV|CKINV|CKBUF|HB)} [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------------------

# Port budgets now count from the mean register arrival.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------

# Each SRAM gets a clock buffer of its own beside its clock pins, and each
# tap-set store has its own clock gate moved there instead. The buffer or gate
# is fed from the subtree of the net that the pins came from, at the net that
# brings the pins nearest the mean register arrival at the fast corner less
# the lead, the gate's own delay counted. The eight nets whose drivers come nearest by an estimate of
# 0.3 ps a micron of distance are tried in turn.
set lead   $::env(SRAM_CLOCK_LEAD)
set target [expr {[mean_clock_arrival clk_sample fast] - $lead}]
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
puts [format "Clock plan: mean register arrival %.1f ps at fast, SRAM target %.1f ps" \
  [expr {$target + $lead}] $target]

set macros [lsort -unique [lmap entry $::sram_clock_pins {lindex $entry 0}]]
foreach inst_name $macros {
  set inst  [$block findInst $inst_name]
  set pins  {}
  set roots {}
  set gate  ""
  foreach entry $::sram_clock_pins {
    lassign $entry name pin_name net_name held_gate
    if {$name ne $inst_name} continue
    lappend pins [$inst findITerm $pin_name]
    lappend roots $net_name
    set gate $held_gate
  }
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y

  # Buffer, or the macro's own clock gate, just outside the pin edge,
  # legalized later
  set outward [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  if {$gate ne ""} {
    set buffer [$block findInst $gate]
    set buffer_input [$buffer findITerm CLK]
  } else {
    set buffer [odb::dbInst_create $block $buffer_master ${inst_name}_clock_buffer]
    set output [odb::dbNet_create $block ${inst_name}_clock]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    foreach pin $pins {
      $pin connect $output
    }
    set buffer_input [$buffer findITerm A]
  }
  $buffer setLocation [expr {$pin_x + $outward * round(3.0 * $unit)}] $pin_y
  $buffer setPlacementStatus PLACED

  set candidates {}
  set queue [list [$block findNet [lindex $roots 0]]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver "[[$term getInst] getName]/[[$term getMTerm] getName]"
        set driver_inst [$term getInst]
      } elseif {[is_tree_cell [$term getInst]] && [$term getInst] ne $buffer} {
        set next [[$term getInst] getFirstOutput]
        if {$next ne "NULL" && [$next getNet] ne "NULL"} {
          lappend queue [$next getNet]
        }
      }
    }
    # The port's own net is driven from outside the block, and a long branch
    # on it delays the whole tree, so it is never a candidate.
    if {$driver eq ""} continue
    set driver_pin [get_pins $driver]
    lassign [$driver_inst getLocation] driver_x driver_y
    set arrival [clock_arrival $driver_pin fast]
    if {$arrival eq ""} continue
    set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($unit)}]
    lappend candidates [list [expr {abs($arrival + 0.3 * $distance + 15.0 - $target)}] $net $distance]
  }

  # A gate's delay is not the buffer's, so more nets are tried for a gate.
  # A branch that delays the registers' mean arrival pays for the delay.
  set tried [expr {$gate ne "" ? 12 : 8}]
  set mean_before [mean_clock_arrival clk_sample fast]
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$tried - 1}]] {
    lassign $candidate cost net distance
    $buffer_input connect $net
    estimate_parasitics -placement
    set arrival [clock_arrival [get_pins [$inst getName]/[[[lindex $pins 0] getMTerm] getName]] fast]
    set mean_delay [expr {max(0.0, [mean_clock_arrival clk_sample fast] - $mean_before)}]
    $buffer_input disconnect
    if {$arrival eq ""} continue
    set miss [expr {abs($arrival - $target) + $mean_delay}]
    if {![llength $best] || $miss < [lindex $best 0]} {
      set best [list $miss $net $arrival $distance $mean_delay]
    }
  }
  lassign $best miss net arrival distance mean_delay
  $buffer_input connect $net
  puts [format "Clock plan: %s on %s, %.1f ps at fast, %.1f um, mean arrival %.1f ps later" \
    $inst_name [$net getName] $arrival $distance $mean_delay]
}

global_connect
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Port registers near the mean arrival
# ------------------------------------------------------------------------------

# Port budgets count from the mean register arrival, so a register on a port
# path that the tree clocks late eats into its port's budget. The port
# registers that are more than the bound late at the slow corner are taken,
# by the leaf net that clocks them, onto a buffer of their own beside them.
# The buffer is fed from the net above that leaf which brings them nearest the
# mean, never across a gate or an odd number of inverters, and never more
# than the bound before the mean, since extraction later puts such a group
# about 20 ps earlier still (R101). A group that no net brings nearer stays
# as it was.
set bound     $::env(PORT_CLOCK_BOUND)
set slow_mean [mean_clock_arrival clk_sample slow]

set port_clocks {}
foreach port [get_ports *] {
  if {[get_name $port] in {clk_sample clk_reg rst_sample_n rst_reg_n scan_en test_mode}} continue
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
  }
  foreach end $ends {
    set inst [$block findInst [get_name [get_property $end instance]]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    dict set port_clocks [$inst getName] [$inst findITerm CLK]
  }
}

# Late registers by the leaf net that clocks them
set groups {}
dict for {name clock_pin} $port_clocks {
  set arrival [clock_arrival [get_pins $name/CLK] slow]
  if {$arrival eq "" || $arrival - $slow_mean <= $bound} continue
  dict lappend groups [[$clock_pin getNet] getName] $name
}

proc group_arrival {names} {
  set total 0.0
  foreach name $names {
    set total [expr {$total + [clock_arrival [get_pins $name/CLK] slow]}]
  }
  expr {$total / [llength $names]}
}

set index 0
dict for {leaf names} $groups {
  set leaf_net [$block findNet $leaf]
  set before   [group_arrival $names]

  set candidates {}
  set net $leaf_net
  set inverted 0
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "" || ![is_tree_cell $driver]} break
    if {[string match *INV* [[$driver getMaster] getName]]} { incr inverted }
    set input ""
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} { set input [$term getNet] }
    }
    if {$input eq ""} break
    set net $input
    if {$inverted % 2 == 0} { lappend candidates $net }
  }
  if {![llength $candidates]} continue

  set sum_x 0
  set sum_y 0
  foreach name $names {
    lassign [[$block findInst $name] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $buffer_master port_clock_buffer_$index]
  set output [odb::dbNet_create $block port_clock_$index]
  $output setSigType CLOCK
  $buffer setLocation [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $output
  foreach name $names {
    set clock_pin [[$block findInst $name] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $output
  }
  set buffer_input [$buffer findITerm A]

  set best [list [expr {abs($before - $slow_mean)}] ""]
  foreach net $candidates {
    $buffer_input connect $net
    estimate_parasitics -placement
    set trial [group_arrival $names]
    $buffer_input disconnect
    if {abs($trial - $slow_mean) < [lindex $best 0] && $trial >= $slow_mean - $bound} {
      set best [list [expr {abs($trial - $slow_mean)}] $net $trial]
    }
  }

  if {[lindex $best 1] eq ""} {
    foreach name $names {
      set clock_pin [[$block findInst $name] findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $leaf_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    continue
  }
  $buffer_input connect [lindex $best 1]
  puts [format "Clock plan: %d port registers on %s from %.1f to %.1f ps at slow" \
    [llength $names] $leaf $before [lindex $best 2]]
  incr index
}
puts [format "Clock plan: %d port registers, %d groups given a buffer, mean %.1f ps at slow" \
  [dict size $port_clocks] $index $slow_mean]
global_connect
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock gates fed from higher in the tree
# ------------------------------------------------------------------------------

# Nets above a clock pin's own, up to the first cell that is not a tree
# buffer or inverter, each after an even number of inverters
proc nets_above {net} {
  set candidates {}
  set inverted 0
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "" || ![is_tree_cell $driver]} break
    if {[string match *INV* [[$driver getMaster] getName]]} { incr inverted }
    set input ""
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} { set input [$term getNet] }
    }
    if {$input eq ""} break
    set net $input
    if {$inverted % 2 == 0} { lappend candidates $net }
  }
  return $candidates
}

# Hangs a clock gate on the net above its own that brings its clock pin
# nearest the aim at the slow corner and earlier than before, either directly
# or through a buffer of its own beside it. A level of the tree is 20 to 25 ps
# at the slow corner, and the buffer takes back most of a level, so the two
# give steps of a few ps and of a level. Returns the new arrival, or nothing
# where no net brings the gate earlier, and the gate then stays as it was.
proc feed_from_above {gate aim tag} {
  set block     [ord::get_db_block]
  set clock_pin [$gate findITerm CLK]
  set own_net   [$clock_pin getNet]
  set pin       [get_pins [$gate getName]/CLK]
  set before    [clock_arrival $pin slow]
  set candidates [nets_above $own_net]
  if {$before eq "" || ![llength $candidates]} { return "" }

  lassign [$gate getLocation] gate_x gate_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] ${tag}_buffer]
  set output [odb::dbNet_create $block $tag]
  $output setSigType CLOCK
  $buffer setLocation $gate_x $gate_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $output
  $clock_pin disconnect
  $clock_pin connect $output
  set buffer_input [$buffer findITerm A]

  set best [list [expr {abs($before - $aim)}] "" $before ""]
  foreach net $candidates {
    foreach way {buffer direct} {
      if {$way eq "buffer"} {
        $buffer_input connect $net
      } else {
        $clock_pin disconnect
        $clock_pin connect $net
      }
      estimate_parasitics -placement
      set trial [clock_arrival $pin slow]
      if {$way eq "buffer"} {
        $buffer_input disconnect
      } else {
        $clock_pin disconnect
        $clock_pin connect $output
      }
      if {$trial ne "" && $trial < $before && abs($trial - $aim) < [lindex $best 0]} {
        set best [list [expr {abs($trial - $aim)}] $net $trial $way]
      }
    }
  }

  lassign $best miss net arrival way
  if {$way ne "buffer"} {
    $clock_pin disconnect
    $clock_pin connect [expr {$way eq "direct" ? $net : $own_net}]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  } else {
    $buffer_input connect $net
  }
  if {$way eq ""} { return "" }
  return $arrival
}

proc sorted_by_name {insts} {
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts
}

# Register clock pins below a gate, through tree buffers and inverters
proc gate_registers {gate} {
  set pins {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} continue
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      if {[is_tree_cell $inst]} {
        lappend queue [[$inst getFirstOutput] getNet]
      } elseif {[[$term getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL"} {
        lappend pins [$inst getName]/CLK
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach name $pins {
    set arrival [clock_arrival [get_pins $name] slow]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} { return "" }
  expr {$total / $count}
}

# The clock gate whose output drives a gate's clock pin through tree cells
proc gate_above {gate} {
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[$driver findITerm GCLK] ne "NULL"} { return $driver }
    if {![is_tree_cell $driver]} { return "" }
    set input ""
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} { set input [$term getNet] }
    }
    if {$input eq ""} { return "" }
    set net $input
  }
  return ""
}

set clock_gates {}
foreach inst [$block getInsts] {
  if {[$inst findITerm GCLK] ne "NULL"} { lappend clock_gates $inst }
}

# ------------------------------------------------------------------------------
# Lane gates late against their unit
# ------------------------------------------------------------------------------

# The tree builder balances the subtrees of the lane gates below a unit gate
# coarsely, and some lanes of a unit come 30 to 60 ps after the rest at the
# slow corner. Each lane gate whose registers' mean arrival is more than
# LANE_CLOCK_BOUND ps after the median of its unit's lanes is fed from higher
# in the tree, aimed at that median.
set lane_bound $::env(LANE_CLOCK_BOUND)
set units {}
foreach gate [sorted_by_name $clock_gates] {
  set unit_gate [gate_above $gate]
  if {$unit_gate eq ""} continue
  set mean [mean_arrival [gate_registers $gate]]
  if {$mean eq ""} continue
  dict lappend units [$unit_gate getName] [list $gate $mean]
}

set balanced 0
dict for {unit_name lanes} $units {
  set means [lsort -real [lmap lane $lanes {lindex $lane 1}]]
  set median [lindex $means [expr {[llength $means] / 2}]]
  foreach lane $lanes {
    lassign $lane gate mean
    if {$mean - $median <= $lane_bound} continue
    set pin   [get_pins [$gate getName]/CLK]
    set start [clock_arrival $pin slow]
    set after [feed_from_above $gate [expr {$start - ($mean - $median)}] lane_clock_$balanced]
    if {$after eq ""} continue
    puts [format "Clock plan: %s under %s, registers %.1f ps against a median of %.1f, gate %.1f to %.1f ps at slow" \
      [$gate getName] $unit_name $mean $median $start $after]
    incr balanced
  }
}
puts [format "Clock plan: %d lane gates fed from higher in the tree, bound %s ps" $balanced $lane_bound]
global_connect
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Equalizer history ahead of the group adders
# ------------------------------------------------------------------------------

# In each equalizer half the paths from the history registers into the group
# adders are the longest, while the history's own inputs arrive with over
# 100 ps to spare. Each of the history's clock gates is therefore fed from
# higher in the tree, aimed HISTORY_CLOCK_LEAD ps ahead of where it was at the
# slow corner. The hold of the group adders that this costs is repaired below.
set history_lead $::env(HISTORY_CLOCK_LEAD)
set history_gates {}
foreach gate $clock_gates {
  if {[string match u_equalizer.u_half_?.u_history.g_gate*u_clock_gate.u_cell [$gate getName]]} {
    lappend history_gates $gate
  }
}

set moved 0
foreach gate [sorted_by_name $history_gates] {
  set start [clock_arrival [get_pins [$gate getName]/CLK] slow]
  if {$start eq ""} continue
  set after [feed_from_above $gate [expr {$start - $history_lead}] history_clock_$moved]
  if {$after eq ""} continue
  puts [format "Clock plan: %s %.1f to %.1f ps at slow" [$gate getName] $start $after]
  incr moved
}
puts [format "Clock plan: %d of %d history gates fed from higher in the tree, aim %s ps earlier" \
  $moved [llength $history_gates] $history_lead]
global_connect
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock and slack report
# ------------------------------------------------------------------------------

foreach scene {slow fast} {
  puts [format "Clock plan: mean register arrival %.1f ps at %s" \
    [mean_clock_arrival clk_sample $scene] $scene]
}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set pin [get_pins $inst_name/$pin_name]
  puts [format "Clock plan: %s/%s at %.1f ps slow, %.1f ps fast" $inst_name $pin_name \
    [clock_arrival $pin slow] [clock_arrival $pin fast]]
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
