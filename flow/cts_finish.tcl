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

# Each SRAM gets a clock buffer of its own beside its clock pins. The buffer
# is fed from the subtree of the net that the pins came from, at the net that
# brings the pins nearest the mean register arrival at the fast corner less
# the lead. The eight nets whose drivers come nearest by an estimate of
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
  foreach entry $::sram_clock_pins {
    lassign $entry name pin_name net_name
    if {$name ne $inst_name} continue
    lappend pins [$inst findITerm $pin_name]
    lappend roots $net_name
  }
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y

  # Buffer just outside the pin edge, legalized later
  set outward [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  set buffer  [odb::dbInst_create $block $buffer_master ${inst_name}_clock_buffer]
  set output  [odb::dbNet_create $block ${inst_name}_clock]
  $output setSigType CLOCK
  $buffer setLocation [expr {$pin_x + $outward * round(3.0 * $unit)}] $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $output
  foreach pin $pins {
    $pin connect $output
  }
  set buffer_input [$buffer findITerm A]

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
    if {$driver eq ""} {
      set driver_pin [get_ports clk_sample]
      set box [[lindex [[$block findBTerm clk_sample] getBPins] 0] getBBox]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set driver_pin [get_pins $driver]
      lassign [$driver_inst getLocation] driver_x driver_y
    }
    set arrival [clock_arrival $driver_pin fast]
    if {$arrival eq ""} continue
    set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($unit)}]
    lappend candidates [list [expr {abs($arrival + 0.3 * $distance + 15.0 - $target)}] $net $distance]
  }

  set best {}
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 7] {
    lassign $candidate cost net distance
    $buffer_input connect $net
    estimate_parasitics -placement
    set arrival [clock_arrival [get_pins [$inst getName]/[[[lindex $pins 0] getMTerm] getName]] fast]
    $buffer_input disconnect
    if {$arrival eq ""} continue
    set miss [expr {abs($arrival - $target)}]
    if {![llength $best] || $miss < [lindex $best 0]} {
      set best [list $miss $net $arrival $distance]
    }
  }
  lassign $best miss net arrival distance
  $buffer_input connect $net
  puts [format "Clock plan: %s on %s, %.1f ps at fast, %.1f um" \
    $inst_name [$net getName] $arrival $distance]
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
# mean, never across a gate or an odd number of inverters. A group that no
# net brings nearer stays as it was.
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
    if {abs($trial - $slow_mean) < [lindex $best 0]} {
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
