# ==============================================================================
# eco1.tcl  Symmetric saturation of the detector outputs
# ==============================================================================

# Each byte of det_data loses code 0x80: bit 0 of the byte's register takes
# bit 0 ORed with a detect of 0x80 on the register inputs, and bits 7 to 1
# keep their inputs. Every step saves a database, so that a later step can
# start again from the one before it.

set eco_dir   $::env(ECO_WORK)
set eco_name  eco1
set new_cells {}
set new_nets  {}

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Routing of every net before the change, to count the nets that it reroutes
proc wire_signatures {} {
  set shape  [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  set result {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set result [$net getName] {}
      continue
    }
    set boxes {}
    $walker begin $wire
    while {[$walker next $shape]} {
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$shape isVia]]
    }
    dict set result [$net getName] [lsort $boxes]
  }
  return $result
}
set start_wires [wire_signatures]
set start_cells [llength [$block getInsts]]

# The start layout is timed on its extracted wires with the mission-mode
# constraints, so that the changed paths can be compared before and after.
proc extract_wires {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::eco_dir/${::eco_name}_$label.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
extract_wires start
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# ==============================================================================
# Step 1: cells
# ==============================================================================

# ------------------------------------------------------------------------------
# Detector output registers
# ------------------------------------------------------------------------------

# Each det_data port is traced back through buffers and inverters to its
# register, which gives the register and the polarity of its data input.
proc port_register {bit} {
  set term [$::block findBTerm "det_data\[$bit\]"]
  if {$term eq "NULL"} { error "no port det_data\[$bit\]" }
  set net      [$term getNet]
  set inverted 0
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "det_data\[$bit\] has no driver" }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$driver getMTerm] getName]
    if {[[$inst getMaster] isSequential]} {
      if {$pin eq "QN"} { set inverted [expr {!$inverted}] } elseif {$pin ne "Q"} {
        error "det_data\[$bit\] comes from pin $pin of [$inst getName]"
      }
      return [list $inst $inverted]
    }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      error "det_data\[$bit\] passes through $master [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "det_data\[$bit\] is more than eight stages from a register"
}

set lanes {}
foreach lane {0 1} {
  set registers {}
  set data_nets {}
  set polarity  {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lassign [port_register [expr {8 * $lane + $bit}]] register inverted
    set data_net [[$register findITerm D] getNet]
    if {$data_net eq "NULL"} { error "register [$register getName] has no data input" }
    lappend registers $register
    lappend data_nets $data_net
    lappend polarity  $inverted
  }
  if {[llength [lsort -unique $polarity]] != 1} {
    error "lane $lane registers differ in polarity: $polarity"
  }
  puts [format "ECO: lane %d bit 0 register %s, data input %s, output %s" $lane \
    [[lindex $registers 0] getName] [[lindex $data_nets 0] getName] \
    [expr {[lindex $polarity 0] ? "inverted" : "true"}]]
  dict set lanes $lane [list $registers $data_nets [lindex $polarity 0]]
}

# Endpoints of the changed paths: every register of both bytes
set endpoints {}
foreach lane {0 1} {
  foreach register [lindex [dict get $lanes $lane] 0] {
    lappend endpoints [get_pins [$register getName]/D]
  }
}

proc endpoint_slacks {endpoints} {
  set result {}
  foreach pin $endpoints {
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    lappend result [list [get_full_name $pin] $setup $hold]
  }
  return $result
}

proc report_endpoints {label endpoints} {
  set worst_setup 1e9
  set worst_hold  1e9
  foreach item [endpoint_slacks $endpoints] {
    lassign $item name setup hold
    puts [format "ECO: %s %-60s setup %8.2f ps hold %8.2f ps" $label $name $setup $hold]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold  [expr {min($worst_hold, $hold)}]
  }
  puts [format "ECO: %s changed paths worst setup %.2f ps (slow), worst hold %.2f ps (fast)" \
    $label $worst_setup $worst_hold]
  return [list $worst_setup $worst_hold]
}

report_endpoints start $endpoints

# ------------------------------------------------------------------------------
# Logic of each byte
# ------------------------------------------------------------------------------

# With data inputs that hold the complement of det_data (D = ~z), the new bit
# 0 input is D0 & (D7 | ~(D6 & D5 & D4) | ~(D3 & D2 & D1)): two NAND3 and one
# OA31. With true inputs it is D0 | (D7 & ~(D6 | D5 | D4) & ~(D3 | D2 | D1)):
# two NOR3 and one AO31. The cells are SLVT, since they lengthen the paths
# into bit 0 of each byte.
set eco_vt    $::env(ECO_CELL_VT)
set gate_high NAND3x1_ASAP7_75t_$eco_vt
set gate_join OA31x2_ASAP7_75t_$eco_vt
set true_high NOR3x1_ASAP7_75t_$eco_vt
set true_join AO31x2_ASAP7_75t_$eco_vt

# ------------------------------------------------------------------------------
# Sites
# ------------------------------------------------------------------------------

# Free sites are the fill cells of the start layout. A new cell goes where a
# run of fill is wide enough, no other net has a wire or via on M1 inside
# the cell, and the most new pins have a free M2 track above them. Among
# those sites the nearest to the cell's connections is taken.
proc is_fill {inst} {
  string match {[FD][IE][LC][LA]*} [[$inst getMaster] getName]
}

# Fill cells of each row, by the row's y, kept up to date as cells go in
set fill_by_row {}
foreach inst [$block getInsts] {
  if {![is_fill $inst]} continue
  lassign [$inst getLocation] ix iy
  dict lappend fill_by_row $iy [list $ix [expr {$ix + [[$inst getMaster] getWidth]}] $inst]
}

# Fill runs of a row, as {x_start x_end {fill instances}}
proc fill_runs {y} {
  if {![dict exists $::fill_by_row $y]} { return {} }
  set runs {}
  set current {}
  foreach cell [lsort -integer -index 0 [dict get $::fill_by_row $y]] {
    lassign $cell x0 x1 inst
    if {[llength $current] && [lindex $current 1] == $x0} {
      lset current 1 $x1
      lset current 2 [concat [lindex $current 2] [list $inst]]
    } else {
      if {[llength $current]} { lappend runs $current }
      set current [list $x0 $x1 [list $inst]]
    }
  }
  if {[llength $current]} { lappend runs $current }
  return $runs
}

# Wires and vias of every net on M1 and M2, by layer, for the site test. A
# V1 via counts on M1 and M2, a V2 via on M2.
set m2 [$tech findLayer M2]
set wire_boxes {M1 {} M2 {}}
set shape  [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $walker begin $wire
  while {[$walker next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $net]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} continue
      switch [[$via getBottomLayer] getName] {
        M1 { dict lappend wire_boxes M1 $box; dict lappend wire_boxes M2 $box }
        M2 { dict lappend wire_boxes M2 $box }
      }
      continue
    }
    set layer [$shape getTechLayer]
    if {$layer eq "NULL"} continue
    set name [$layer getName]
    if {$name in {M1 M2}} { dict lappend wire_boxes $name $box }
  }
}
puts "ECO: [llength [dict get $wire_boxes M1]] wire shapes on M1, [llength [dict get $wire_boxes M2]] on M2"

set m2_tracks [[$block findTrackGrid $m2] getGridY]
set m2_half   [expr {[$m2 getWidth] / 2 + [$m2 getSpacing]}]

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Pin boxes of a master at a location and orientation
proc pin_boxes {master x y orient} {
  set height [$master getHeight]
  set result {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M1"} continue
        set y0 [$geometry yMin]
        set y1 [$geometry yMax]
        if {$orient eq "MX"} {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        lappend boxes [list [expr {$x + [$geometry xMin]}] [expr {$y + $y0}] \
                            [expr {$x + [$geometry xMax]}] [expr {$y + $y1}]]
      }
    }
    dict set result [$mterm getName] $boxes
  }
  return $result
}

# Blocked pins of a master at a site, or -1 if another net has M1 in the
# cell. The wires are those of the search window.
proc site_cost {master x y orient m1_boxes m2_boxes} {
  set width  [$master getWidth]
  set height [$master getHeight]
  set rail   [expr {$height / 10}]
  set cell   [list $x [expr {$y + $rail}] [expr {$x + $width}] [expr {$y + $height - $rail}]]
  foreach box $m1_boxes {
    if {[overlaps $cell $box]} { return -1 }
  }
  set window [list [expr {$x - 200}] [expr {$y - 100}] [expr {$x + $width + 200}] [expr {$y + $height + 100}]]
  set near {}
  foreach box $m2_boxes {
    if {[overlaps $window $box]} { lappend near $box }
  }
  set blocked 0
  dict for {pin boxes} [pin_boxes $master $x $y $orient] {
    set free 0
    foreach box $boxes {
      lassign $box px0 py0 px1 py1
      foreach track $::window_tracks {
        if {$track < $py0 || $track > $py1} continue
        set reach [list [expr {$px0 - $::m2_half}] [expr {$track - $::m2_half}] \
                        [expr {$px1 + $::m2_half}] [expr {$track + $::m2_half}]]
        set clear 1
        foreach wire $near {
          if {[overlaps $reach $wire]} { set clear 0; break }
        }
        if {$clear} { set free 1; break }
      }
      if {$free} break
    }
    if {!$free} { incr blocked }
  }
  return $blocked
}

# Centre of an instance's pins on the given nets
proc connection_points {nets} {
  set points {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}

# The free site nearest to the connections on average, within the search
# window around their median, with each blocked pin counted as four rows of
# distance
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc choose_site {master points} {
  set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
  set cx [lindex $xs [expr {[llength $xs] / 2}]]
  set cy [lindex $ys [expr {[llength $ys] / 2}]]
  set count [llength $points]
  set width  [$master getWidth]
  set reach  [expr {int($::env(ECO_SITE_REACH) * $::dbu)}]
  set window [list [expr {$cx - $reach - $width}] [expr {$cy - $reach - $::row_height}] \
                   [expr {$cx + $reach + $width}] [expr {$cy + $reach + $::row_height}]]
  set m1_boxes {}
  foreach box [dict get $::wire_boxes M1] {
    if {[overlaps $window $box]} { lappend m1_boxes $box }
  }
  set m2_boxes {}
  foreach box [dict get $::wire_boxes M2] {
    if {[overlaps $window $box]} { lappend m2_boxes $box }
  }
  set ::window_tracks {}
  foreach track $::m2_tracks {
    if {$track >= [lindex $window 1] && $track <= [lindex $window 3]} { lappend ::window_tracks $track }
  }
  set best {}
  foreach row [$::block getRows] {
    lassign [$row getOrigin] rx ry
    if {abs($ry + $::row_height / 2 - $cy) > $reach} continue
    set orient [$row getOrient]
    foreach run [fill_runs $ry] {
      lassign $run x0 x1 fills
      for {set x $x0} {$x + $width <= $x1} {incr x $::site_width} {
        set mx [expr {$x + $width / 2}]
        set my [expr {$ry + $::row_height / 2}]
        if {abs($mx - $cx) + abs($my - $cy) > $reach} continue
        set distance 0
        foreach point $points {
          lassign $point px py
          set distance [expr {$distance + abs($mx - $px) + abs($my - $py)}]
        }
        set distance [expr {$distance / $count}]
        set blocked [site_cost $master $x $ry $orient $m1_boxes $m2_boxes]
        if {$blocked < 0} continue
        set cost [expr {$distance + $blocked * $::row_height * 4}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $x $ry $orient $blocked]
        }
      }
    }
  }
  if {![llength $best]} {
    error "no free site for [$master getName] within $::env(ECO_SITE_REACH) um of ([microns $cx], [microns $cy])"
  }
  return $best
}

# Fill under a new cell is removed. filler_placement fills the rest of each
# gap afterwards.
set removed_fill {}
proc place_cell {name master_name points} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  lassign [choose_site $master $points] cost x y orient blocked
  set x1 [expr {$x + [$master getWidth]}]
  set kept {}
  foreach cell [dict get $::fill_by_row $y] {
    lassign $cell fx0 fx1 inst
    if {$fx1 <= $x || $fx0 >= $x1} {
      lappend kept $cell
      continue
    }
    lappend ::removed_fill [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  dict set ::fill_by_row $y $kept
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  puts [format "ECO: %s %s at (%s, %s) %s, %d of its pins without a free M2 track" \
    $name $master_name [microns $x] [microns $y] $orient $blocked]
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::new_nets $net
  return $net
}

# ------------------------------------------------------------------------------
# Netlist change and placement
# ------------------------------------------------------------------------------

# The routing is tracked from here on, so that only the nets whose pins
# change are routed again.
source $::env(FLOW_DIR)/global_route.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

set touched {}
foreach lane {0 1} {
  lassign [dict get $lanes $lane] registers data_nets inverted
  set prefix u_equalizer.u_output.u_det.${eco_name}_lane${lane}
  lassign $data_nets d0 d1 d2 d3 d4 d5 d6 d7
  set high_master [expr {$inverted ? $gate_high : $true_high}]
  set join_master [expr {$inverted ? $gate_join : $true_join}]

  # Bit 0's register input, then the detect of bits 7 to 1
  set register [lindex $registers 0]
  set join_points [connection_points [list $d0 $d7]]
  lappend join_points {*}[connection_points [list $d1 $d2 $d3 $d4 $d5 $d6]]
  set join [place_cell ${prefix}_bit0 $join_master $join_points]
  lassign [$join getLocation] jx jy
  set near_join [list [list $jx $jy] [list $jx $jy] [list $jx $jy]]

  set upper [place_cell ${prefix}_upper $high_master \
    [concat [connection_points [list $d6 $d5 $d4]] $near_join]]
  set lower [place_cell ${prefix}_lower $high_master \
    [concat [connection_points [list $d3 $d2 $d1]] $near_join]]

  set upper_net [new_net ${prefix}_upper_out]
  set lower_net [new_net ${prefix}_lower_out]
  set bit0_net  [new_net ${prefix}_bit0_d]

  [$upper findITerm A] connect $d6
  [$upper findITerm B] connect $d5
  [$upper findITerm C] connect $d4
  [$upper findITerm Y] connect $upper_net
  [$lower findITerm A] connect $d3
  [$lower findITerm B] connect $d2
  [$lower findITerm C] connect $d1
  [$lower findITerm Y] connect $lower_net

  [$join findITerm A1] connect $d7
  [$join findITerm A2] connect $upper_net
  [$join findITerm A3] connect $lower_net
  [$join findITerm [expr {$inverted ? "B1" : "B"}]] connect $d0
  [$join findITerm Y] connect $bit0_net

  set data_pin [$register findITerm D]
  $data_pin disconnect
  $data_pin connect $bit0_net

  lappend touched {*}$data_nets $upper_net $lower_net $bit0_net
}

global_connect
filler_placement -prefix [string toupper $eco_name]_FILL_ $::env(ECO_FILL_CELLS)

set added_fill 0
foreach inst [$block getInsts] {
  if {[string match "[string toupper $eco_name]_FILL_*" [$inst getName]]} { incr added_fill }
}
puts "ECO: [llength $new_cells] logic cells added, [llength $removed_fill] fill cells removed, $added_fill fill cells added"
check_placement -verbose
write_db $eco_dir/${eco_name}_1_cells.odb

# ==============================================================================
# Step 2: routing
# ==============================================================================

# Only the changed nets lose their wires. Global routing of those nets is
# incremental, and the detailed router then routes what has no wire.
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set drc_report $eco_dir/${eco_name}_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  foreach line [split [read $file] \n] {
    if {[string match "*violation type*" $line]} { incr violations }
  }
  close $file
}
puts "ECO: router violations $violations"

set end_wires [wire_signatures]
set rerouted {}
dict for {name boxes} $end_wires {
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $boxes} {
    lappend rerouted $name
  }
}
set changed_names [lmap net [lsort -unique $touched] { $net getName }]
set other_rerouted {}
foreach name $rerouted {
  if {$name ni $changed_names} { lappend other_rerouted $name }
}
puts "ECO: [llength $rerouted] nets rerouted, [llength $other_rerouted] of them not changed by the ECO"
foreach name $other_rerouted {
  puts "ECO: rerouted beside the change: $name"
}
write_db $eco_dir/${eco_name}_2_route.odb

# ==============================================================================
# Step 3: timing of the changed paths
# ==============================================================================

extract_wires routed
report_endpoints routed $endpoints

# ------------------------------------------------------------------------------
# Repair: threshold swaps on the changed paths
# ------------------------------------------------------------------------------

# A cell on the worst path into a byte register with less than
# ECO_SETUP_MARGIN of setup slack takes its SLVT twin, which has the same
# footprint and pins, so that no wire changes. Registers may be swapped too.
# Buffers and inverters stay LVT, as in the flow. Each pass swaps the
# slowest LVT cell of the path.
set setup_margin $::env(ECO_SETUP_MARGIN)
set swapped {}
for {set pass 0} {$pass < 40} {incr pass} {
  set worst ""
  foreach item [endpoint_slacks $endpoints] {
    lassign $item name setup
    if {$setup < $setup_margin && ($worst eq "" || $setup < [lindex $worst 1])} {
      set worst [list $name $setup]
    }
  }
  if {$worst eq ""} break
  lassign $worst name setup
  set path [find_timing_paths -to [get_pins $name] -path_delay max -group_path_count 1]
  set choice {}
  set previous ""
  foreach point [get_property $path points] {
    set pin     [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] ne "output"} {
      set previous $arrival
      continue
    }
    # The launching register comes first, since its clock-to-output stage
    # is the slowest of a path
    set delay [expr {$previous eq "" ? 1e6 : $arrival - $previous}]
    set previous $arrival
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || $inst eq ""} continue
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $master]} continue
    if {[string match BUF* $master] || [string match INV* $master]} continue
    set twin [$db findMaster [string range $master 0 end-1]SL]
    if {$twin eq "NULL"} continue
    lappend choice [list $delay $inst $master $twin]
  }
  if {![llength $choice]} {
    puts [format "ECO: %s at %.2f ps has no LVT cell left to swap" $name $setup]
    break
  }
  # The slowest LVT stage of the path is swapped first.
  lassign [lindex [lsort -real -decreasing -index 0 $choice] 0] delay inst master twin
  $inst swapMaster $twin
  lappend swapped [list [$inst getName] $master [$twin getName]]
  puts [format "ECO: %s at %.2f ps, %s from %s to %s" $name $setup [$inst getName] $master [$twin getName]]
}
lassign [report_endpoints final $endpoints] worst_setup worst_hold
report_checks -corner slow -path_delay max -through [get_pins -of_objects [get_cells [lmap cell $new_cells { $cell getName }]]] \
  -fields {fanout cap slew} -digits 1
report_checks -corner fast -path_delay min -through [get_pins -of_objects [get_cells [lmap cell $new_cells { $cell getName }]]] \
  -fields {fanout cap slew} -digits 1
write_db $eco_dir/${eco_name}_3_timing.odb

report_worst_slack -max
report_worst_slack -min
report_tns
set design_hold [sta::worst_slack_cmd min]

# ------------------------------------------------------------------------------
# Figures and result
# ------------------------------------------------------------------------------

set end_cells [llength [$block getInsts]]
puts [format "ECO: cells added %d (logic %d, fill %d), removed %d (fill), resized %d, moved 0, nets rerouted %d" \
  [expr {[llength $new_cells] + $added_fill}] [llength $new_cells] $added_fill \
  [llength $removed_fill] [llength $swapped] [llength $rerouted]]
puts "ECO: instances $start_cells before, $end_cells after"

if {$violations > 0} {
  puts "ECO FAIL: $violations router violations"
  exit 1
}
if {$design_hold < 0} {
  puts "ECO FAIL: the threshold swaps leave hold at [format %.2f $design_hold] ps"
  exit 1
}
if {$worst_setup < 0 || $worst_hold < 0} {
  puts "ECO FAIL: changed paths miss timing (setup $worst_setup ps, hold $worst_hold ps)"
  exit 1
}
write_db $::env(ECO_OUT)
puts "ECO PASS"
