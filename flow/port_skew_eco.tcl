# ==============================================================================
# port_skew_eco.tcl  Port-register clocks trimmed on extracted wires
# ==============================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(LAYOUT_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set spef  $::env(ECO_DIR)/port_skew_eco.spef
set bound $::env(PORT_SKEW_BOUND)

proc extract_wires {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::spef
  read_spef -corner slow $::spef
  read_spef -corner fast $::spef
}

# The constraints are read on extracted wires, as at sign-off, so that the
# port delays count from the mean arrival that sign-off sees.
extract_wires
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)

# Latency of a rise at a pin in one scene, midway between early and late
proc clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "($clock ^) r "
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
# Port registers
# ------------------------------------------------------------------------------

# Registers in the fan-out of an input or the fan-in of an output, clocks,
# resets and test controls aside, by the clock that reaches them
set port_registers {}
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
    set name [$inst getName]
    foreach clock {clk_sample clk_reg} {
      if {[clock_arrival [get_pins $name/CLK] $clock slow] ne ""} {
        dict set port_registers $name $clock
        break
      }
    }
  }
}

# Offset of every port register from its clock's mean, in ps at each corner
proc measure_offsets {} {
  set means {}
  foreach clock {clk_sample clk_reg} {
    foreach scene {slow fast} {
      dict set means $clock $scene [mean_clock_arrival $clock $scene]
    }
  }
  set offsets {}
  dict for {name clock} $::port_registers {
    foreach scene {slow fast} {
      set arrival [clock_arrival [get_pins $name/CLK] $clock $scene]
      dict set offsets $name $scene [expr {$arrival - [dict get $means $clock $scene]}]
    }
  }
  return [list $means $offsets]
}

proc worst_offset {offsets} {
  set worst {0.0 ""}
  dict for {name corner} $offsets {
    foreach scene {slow fast} {
      if {abs([dict get $corner $scene]) > abs([lindex $worst 0])} {
        set worst [list [dict get $corner $scene] "$name at $scene"]
      }
    }
  }
  return $worst
}

proc report_state {label offsets} {
  lassign [worst_offset $offsets] offset where
  puts [format "Port skew %s: %d port registers, worst %.1f ps (%s)" \
    $label [dict size $offsets] $offset $where]
  puts [format "Port skew %s: worst setup slack %.1f ps, hold slack %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

lassign [measure_offsets] means offsets
dict for {clock corner} $means {
  puts [format "Port skew before: %s mean %.1f ps at slow, %.1f ps at fast" \
    $clock [dict get $corner slow] [dict get $corner fast]]
}
report_state before $offsets

# ------------------------------------------------------------------------------
# Registers off the mean
# ------------------------------------------------------------------------------

# Worst setup and hold slack of the paths that a register launches and
# captures, in that order
proc register_slacks {name} {
  set slacks {}
  foreach {pins min_max} {{Q QN} max {Q QN} min {D SI} max {D SI} min} {
    set worst 1e30
    foreach pin_name $pins {
      set pin [get_pins -quiet $name/$pin_name]
      if {![llength $pin]} continue
      set slack [get_property $pin slack_$min_max]
      if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    lappend slacks $worst
  }
  return $slacks
}

proc upper_nets {net} {
  set found {}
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
    if {$inverted % 2 == 0} { lappend found $net }
  }
  return $found
}

# Registers clocked from a net or from the tree cells below it
proc clocked_registers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[is_tree_cell $inst]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      } elseif {[[$term getMTerm] getName] eq "CLK"} {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Trial moves on placement parasitics
# ------------------------------------------------------------------------------

# Each move is timed on placement parasitics, and its change in arrival and
# slack is added to the extracted figures, because the estimate alone was up
# to 35 ps off the extracted arrival at SS. A register goes onto its own leaf
# net or a net above it, directly or through one or two buffers of its own,
# never across a gate or an odd number of inverters. A register that is moved
# earlier may also lose the hold buffer that drives its data pin alone, since
# the earlier clock gives that hold back. The other registers under the same
# gate are held to the same slack, because a new load on an upper net delays
# them too, and so is the worst slack of the whole design.
set slack_margin $::env(PORT_SKEW_SLACK_MARGIN)

# Buffer that drives the data pin with the worst setup slack and nothing else
proc data_pin_buffer {name} {
  set inst  [$::block findInst $name]
  set worst {}
  foreach pin_name {D SI} {
    set term [$inst findITerm $pin_name]
    set net  [$term getNet]
    if {$net eq "NULL"} continue
    set slack [get_property [get_pins $name/$pin_name] slack_max]
    if {![string is double -strict $slack]} continue
    if {![llength $worst] || $slack < [lindex $worst 0]} { set worst [list $slack $term $net] }
  }
  if {![llength $worst]} { return {} }
  lassign $worst slack term net
  if {[llength [$net getITerms]] != 2 || [$net getBTerms] ne ""} { return {} }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set buffer [$other getInst] }
  }
  if {![info exists buffer] || ![string match BUF* [[$buffer getMaster] getName]]} { return {} }
  set input [[$buffer findITerm A] getNet]
  if {$input eq "NULL"} { return {} }
  list $term $buffer $input $net
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}

set move_index 0
proc apply_move {name source masters bypass} {
  set inst      [$::block findInst $name]
  set clock_pin [$inst findITerm CLK]
  lassign [$inst getLocation] x y
  set created {}
  set net $source
  foreach master $masters {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] port_skew_buffer_$::move_index]
    set output [odb::dbNet_create $::block port_skew_clock_$::move_index]
    incr ::move_index
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lappend created $buffer $output
    set net $output
  }
  $clock_pin disconnect
  $clock_pin connect $net
  if {[llength $bypass]} {
    lassign $bypass term buffer input
    $term disconnect
    $term connect $input
  }
  return $created
}

proc undo_move {name leaf created bypass} {
  set clock_pin [[$::block findInst $name] findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $leaf
  foreach {buffer output} $created {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  if {[llength $bypass]} {
    lassign $bypass term buffer input output
    $term disconnect
    $term connect $output
  }
}

# A leaf that clocks port registers alone, as the clock tree's port groups
# do, is moved as a whole by resizing its buffer or setting it beside the
# driver of its input net, so that the buffer and not the gate drives the
# long wire. One register of such a group hung onto the gate net comes about
# 40 ps earlier at SS, more than the hold of reader B's ADC capture allows.
proc group_buffer {leaf} {
  set driver [net_driver $leaf]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
  foreach term [$leaf getITerms] {
    if {[$term isInputSignal] && ![dict exists $::port_registers [[$term getInst] getName]]} { return "" }
  }
  return $driver
}

proc apply_group {buffer master near_driver} {
  set before [list [[$buffer getMaster] getName] [$buffer getLocation]]
  $buffer swapMaster [[ord::get_db] findMaster $master]
  if {$near_driver} {
    $buffer setLocation {*}[[net_driver [[$buffer findITerm A] getNet]] getLocation]
  }
  return $before
}

proc undo_group {buffer before} {
  lassign $before master location
  $buffer swapMaster [[ord::get_db] findMaster $master]
  $buffer setLocation {*}$location
}

proc design_slacks {} {
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# Arrival and slacks of a register, slacks of its neighbours and the design,
# then the arrivals of the other port registers under the same gate
proc estimated_state {name clock neighbours siblings} {
  estimate_parasitics -placement
  set state [concat [lmap scene {slow fast} { clock_arrival [get_pins $name/CLK] $clock $scene }] \
    [register_slacks $name]]
  foreach other $neighbours {
    lappend state {*}[register_slacks $other]
  }
  lappend state {*}[design_slacks]
  foreach other $siblings {
    foreach scene {slow fast} {
      lappend state [clock_arrival [get_pins $other/CLK] [dict get $::port_registers $other] $scene]
    }
  }
  return $state
}

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
source $::env(FLOW_DIR)/global_route.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The moves are made in two passes with an extraction between them, so that
# the second pass takes the registers that the first one left over the bound.
set moves      {}
set added      {}
set violations 0
set drc_report $::env(ECO_DIR)/port_skew_eco_drc.rpt
foreach pass {1 2} {
  if {$pass > 1} {
    extract_wires
    lassign [measure_offsets] means offsets
  }
  set design_extracted [design_slacks]

  # Registers off the mean
  set selected {}
  dict for {name corner} $offsets {
    if {abs([dict get $corner slow]) <= $bound && abs([dict get $corner fast]) <= $bound} continue
    set leaf [[[$block findInst $name] findITerm CLK] getNet]
    set neighbours {}
    set siblings   {}
    foreach other [clocked_registers [lindex [concat [list $leaf] [upper_nets $leaf]] end]] {
      if {$other eq $name} continue
      dict set neighbours $other [register_slacks $other]
      if {[dict exists $port_registers $other]} { lappend siblings $other }
    }
    dict set selected $name [dict create leaf $leaf slacks [register_slacks $name] \
      neighbours $neighbours siblings $siblings]
    puts [format "Port skew: pass %d, %s %.1f ps at slow, %.1f ps at fast, on %s" $pass $name \
      [dict get $corner slow] [dict get $corner fast] [$leaf getName]]
  }
  if {![dict size $selected]} break

  # Every register is timed on placement parasitics before any move, and each
  # move stays in place while the next register is tried, so that moves on a
  # shared net add up.
  set base {}
  dict for {name facts} $selected {
    dict set base $name [estimated_state $name [dict get $port_registers $name] \
      [dict keys [dict get $facts neighbours]] [dict get $facts siblings]]
  }

  global_route -start_incremental
  set touched {}
  set placed  {}
  set count   0
  set grouped {}
  dict for {name facts} $selected {
    set clock    [dict get $port_registers $name]
    set leaf     [dict get $facts leaf]
    if {$leaf in $grouped} continue
    set slacks   [concat [dict get $facts slacks] {*}[dict values [dict get $facts neighbours]] \
      $design_extracted]
    set others   [dict keys [dict get $facts neighbours]]
    set siblings [dict get $facts siblings]
    set last     [expr {1 + [llength $slacks]}]
    set start    [dict get $base $name]
    set offset_slow [dict get $offsets $name slow]
    set offset_fast [dict get $offsets $name fast]

    set sources [concat [list $leaf] [upper_nets $leaf]]
    set bypass  [data_pin_buffer $name]
    set trials {}
    foreach net $sources {
      foreach masters {{} BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L}} {
        if {$net eq $leaf && ![llength $masters]} continue
        lappend trials [list move $net $masters {}]
        if {$offset_slow > 0 && [llength $bypass]} {
          lappend trials [list move $net $masters $bypass]
        }
      }
    }
    set group [group_buffer $leaf]
    if {$group ne ""} {
      foreach master {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
        foreach near_driver {0 1} {
          if {$master eq [[$group getMaster] getName] && !$near_driver} continue
          if {$near_driver && [net_driver [[$group findITerm A] getNet]] eq ""} continue
          lappend trials [list group $group $master $near_driver]
        }
      }
    }

    set best [list [expr {max(abs($offset_slow), abs($offset_fast))}] {}]
    foreach trial $trials {
      if {[lindex $trial 0] eq "move"} {
        lassign $trial kind source masters trial_bypass
        set created [apply_move $name $source $masters $trial_bypass]
        set state [estimated_state $name $clock $others $siblings]
        undo_move $name $leaf $created $trial_bypass
      } else {
        lassign $trial kind buffer master near_driver
        set before [apply_group $buffer $master $near_driver]
        set state [estimated_state $name $clock $others $siblings]
        undo_group $buffer $before
      }
      if {"" in $state} continue

      set new_slow [expr {$offset_slow + [lindex $state 0] - [lindex $start 0]}]
      set new_fast [expr {$offset_fast + [lindex $state 1] - [lindex $start 1]}]
      set fits 1
      set predicted {}
      foreach now [lrange $state 2 $last] before [lrange $start 2 $last] extracted $slacks {
        set slack [expr {$extracted + $now - $before}]
        if {[llength $predicted] < 4} { lappend predicted [format %.1f $slack] }
        if {$slack < min($slack_margin, $extracted)} { set fits 0 }
      }

      # The other port registers under the gate stay within the bound, or get
      # no further off than they were, because a register hung onto a gate net
      # delays every other one below the gate (by 8 ps on reader B's). In the
      # first pass those over the bound are left out, since each has a move
      # of its own to come, but the second pass is the last and holds them all.
      set arrivals [lrange $state [expr {$last + 1}] end]
      set earlier  [lrange $start [expr {$last + 1}] end]
      foreach other $siblings {
        set arrivals [lassign $arrivals now_slow now_fast]
        set earlier  [lassign $earlier before_slow before_fast]
        if {$pass == 1 && [dict exists $selected $other]} continue
        foreach scene {slow fast} now [list $now_slow $now_fast] before [list $before_slow $before_fast] {
          set extracted [dict get $offsets $other $scene]
          if {abs($extracted + $now - $before) > max($bound, abs($extracted))} { set fits 0 }
        }
      }
      if {!$fits} continue
      set score [expr {max(abs($new_slow), abs($new_fast))}]
      if {$score < [lindex $best 0]} {
        set best [list $score $trial $new_slow $new_fast $predicted]
      }
    }
    lassign $best score trial new_slow new_fast predicted
    if {![llength $trial]} {
      puts "Port skew: pass $pass, no move brings $name nearer the mean"
      continue
    }
    incr count
    lappend touched $leaf

    if {[lindex $trial 0] eq "group"} {
      lassign $trial kind buffer master near_driver
      puts [format "Port skew: pass %d, %s and its group on %s through %s%s, expected %.1f ps at slow, %.1f ps at fast, slack %s" \
        $pass $name [$leaf getName] $master [expr {$near_driver ? " beside the driver" : ""}] \
        $new_slow $new_fast $predicted]
      apply_group $buffer $master $near_driver
      lappend touched [[$buffer findITerm A] getNet]
      lappend placed $buffer
      lappend grouped $leaf
      foreach term [$leaf getITerms] {
        if {[$term isInputSignal]} { dict set moves [[$term getInst] getName] $trial }
      }
      continue
    }

    lassign $trial kind source masters bypass
    puts [format "Port skew: pass %d, %s onto %s through {%s}%s, expected %.1f ps at slow, %.1f ps at fast, slack %s" \
      $pass $name [$source getName] $masters \
      [expr {[llength $bypass] ? " without [[lindex $bypass 1] getName]" : ""}] \
      $new_slow $new_fast $predicted]
    dict set moves $name $trial
    lappend touched $source
    set created [apply_move $name $source $masters $bypass]
    foreach {buffer output} $created {
      lappend touched $output
      lappend placed $buffer
    }
    if {[llength $bypass]} {
      lassign $bypass term buffer input output
      lappend touched $input
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
  }

  # Placement and routing of the moves
  file delete -force $drc_report
  if {$count} {
    global_connect

    # Only the new and resized buffers may move in legalization.
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $placed} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }

    foreach net [lsort -unique $touched] {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  } else {
    global_route -end_incremental
  }

  set pass_violations 0
  if {[file exists $drc_report]} {
    set report [open $drc_report]
    set pass_violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
  }
  incr violations $pass_violations
  lappend added {*}$placed
  puts "Port skew: pass $pass, $count moves, [llength $placed] buffers placed, router violations $pass_violations"
  if {!$count} break
}
puts "Port skew: [dict size $moves] registers moved, [llength $added] buffers placed, router violations $violations"

# ------------------------------------------------------------------------------
# Result on extracted wires
# ------------------------------------------------------------------------------

extract_wires
lassign [measure_offsets] means offsets
dict for {clock corner} $means {
  puts [format "Port skew after: %s mean %.1f ps at slow, %.1f ps at fast" \
    $clock [dict get $corner slow] [dict get $corner fast]]
}
dict for {name trial} $moves {
  puts [format "Port skew after: %s %.1f ps at slow, %.1f ps at fast" $name \
    [dict get $offsets $name slow] [dict get $offsets $name fast]]
}
report_state after $offsets
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(LAYOUT_OUT)
