# ==============================================================================
# floorplan_targets.tcl  Layout held to the floorplan and scan targets
# ==============================================================================

# The stage is floorplan or placed. An ECO's final layout is checked as
# final, with the targets of the placed stage.
set stage $::env(CHECK_STAGE)
set root  [file normalize [file join [file dirname [info script]] ..]]

# ------------------------------------------------------------------------------
# Settings of the flow and limits
# ------------------------------------------------------------------------------

# Reads the exported settings of flow/config.mk that are plain numbers or names.
proc read_settings {path} {
  set settings {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(?:override\s+)?export\s+([A-Z_0-9]+)\s*=\s*([^$#]*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}

set settings [read_settings $root/flow/config.mk]

set limits [open $root/signoff/maggiore_tr.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"}        [read $limits] -> limit_top_layer
close $limits
set limits [open $root/signoff/maggiore_tr.limits.toml]
regexp {top_supply_layer\s*=\s*"(\w+)"} [read $limits] -> limit_supply_layer
close $limits

# Targets
set target_utilization  0.62
set utilization_margin  0.015
set placed_utilization  0.72
set region_utilization  0.70
set pin_band            10.0
set corner_clear        10.0
set notch_clear         10.0
set pin_clearance       0.2
set sample_chains       15

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach sram {fakeram7_128x64 fakeregfile_64x64 fakeram7_64x256} {
  read_lef $platform/lef/$sram.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set unit  [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set die_right [expr {[$die xMax] / $unit}]
set die_top   [expr {[$die yMax] / $unit}]
lassign [dict get $settings NOTCH_AREA] notch_left notch_bottom notch_right notch_top

set passed 0
set failed 0
# A target whose name is the key of a row in signoff/open_items, a listed miss
# of the project's own, is reported as pending where it fails and does not
# fail the check. A listed target that passes fails, because its row must
# then be removed.
set pending {}
if {[file exists $root/signoff/open_items]} {
  set file [open $root/signoff/open_items]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set key [lindex [split $line] 0]
    if {[string first : $key] < 0} {
      lappend pending $key
    }
  }
  close $file
}
set listed 0

proc verdict {ok name detail} {
  global passed failed pending listed
  if {$name in $pending} {
    if {$ok} {
      incr failed
      puts "FAIL  $name  $detail, but signoff/open_items lists it as a miss"
    } else {
      incr listed
      puts "PENDING  $name  $detail (listed in signoff/open_items)"
    }
  } elseif {$ok} {
    incr passed
    puts "PASS  $name  $detail"
  } else {
    incr failed
    puts "FAIL  $name  $detail"
  }
}

proc box_um {box} {
  global unit
  list [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
       [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set notch [list $notch_left $notch_bottom $notch_right $notch_top]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# ------------------------------------------------------------------------------
# Utilization over the L
# ------------------------------------------------------------------------------

# Taps, end caps and fill are not counted. Scan flops count at their own area.
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]]
      || [string match DECAP* [$master getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($unit * $unit)}]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / ($unit * $unit)}]
}
set l_area [expr {$die_right * $die_top - ($notch_right - $notch_left) * ($notch_top - $notch_bottom)}]
set utilization [expr {($cell_area + $macro_area) / $l_area}]
set detail [format "%.1f%% (cells %.0f um2, macros %.0f um2, L %.0f um2)" \
  [expr {100 * $utilization}] $cell_area $macro_area $l_area]
if {$stage eq "floorplan"} {
  verdict [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
    utilization "$detail, target [expr {100 * $target_utilization}]%"
} else {
  verdict [expr {$utilization <= $placed_utilization}] \
    utilization "$detail, at most [expr {100 * $placed_utilization}]% placed"
}

# Each arm and the body on its own, after placement.
if {$stage in {placed final}} {
  set region_area [dict create west_arm 0.0 south_arm 0.0 body 0.0]
  foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILL|DECAP)} [$master getName]]} continue
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$x < $notch_right} {
      set region west_arm
    } elseif {$y < $notch_top} {
      set region south_arm
    } else {
      set region body
    }
    dict set region_area $region [expr {[dict get $region_area $region] + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set arm_area  [expr {$notch_right * ($die_top - $notch_top)}]
  set body_area [expr {($die_right - $notch_right) * ($die_top - $notch_top)}]
  set shares [dict create \
    west_arm  [expr {[dict get $region_area west_arm] / $arm_area}] \
    south_arm [expr {[dict get $region_area south_arm] / $arm_area}] \
    body      [expr {[dict get $region_area body] / $body_area}]]
  set worst [tcl::mathfunc::max {*}[dict values $shares]]
  verdict [expr {$worst <= $region_utilization}] region_utilization \
    "[join [lmap {name share} $shares {format "%s %.1f%%" $name [expr {100 * $share}]}] ", "], at most [expr {100 * $region_utilization}]%"
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# The notch carries a hard placement blockage and an obstruction on every
# routing and cut layer. On the pin layers the obstruction may stop short of
# the inner edges by the pin clearance.
set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [box_um [$blockage getBBox]] eq [lmap v $notch {expr {double($v)}}]} {
    set blocked 1
  }
}
verdict $blocked notch_placement_blockage "hard blockage over $notch"

set missing {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  set found 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] ne $layer} continue
    lassign [box_um [$obstruction getBBox]] left bottom right top
    if {$left == $notch_left && $bottom == $notch_bottom
        && $right <= $notch_right && $right >= $notch_right - $pin_clearance - 0.001
        && $top <= $notch_top && $top >= $notch_top - $pin_clearance - 0.001} {
      set found 1
    }
  }
  if {!$found} { lappend missing [$layer getName] }
}
verdict [expr {[llength $missing] == 0}] notch_obstructions "layers without obstruction: $missing"

set intruders {}
foreach row [$block getRows] {
  if {[overlaps [box_um [$row getBBox]] $notch]} { lappend intruders [$row getName] }
}
foreach inst [concat $cells $macros] {
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} continue
  if {[overlaps [box_um [$inst getBBox]] $notch]} { lappend intruders [$inst getName] }
}
verdict [expr {[llength $intruders] == 0}] notch_clear "rows or instances in the notch: [lrange $intruders 0 4]"

# No macro within the clear band of the notch's edges, nor in the square at
# the inner corner.
set notch_band [list $notch_left $notch_bottom \
  [expr {$notch_right + $notch_clear}] [expr {$notch_top + $notch_clear}]]
set corner_square [list $notch_right $notch_top \
  [expr {$notch_right + $corner_clear}] [expr {$notch_top + $corner_clear}]]
set crowded {}
foreach inst $macros {
  set box [box_um [$inst getBBox]]
  if {[overlaps $box $notch_band] || [overlaps $box $corner_square]} {
    lappend crowded [$inst getName]
  }
}
verdict [expr {[llength $crowded] == 0}] macro_notch_and_corner "macros too close: $crowded"

# The band in front of each pin edge lies inside the die and holds no macro.
proc pin_side {inst} {
  expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}
}
proc pin_band {inst} {
  global pin_band
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {[pin_side $inst] eq "west"} {
    return [list [expr {$x0 - $pin_band}] $y0 $x0 $y1]
  }
  return [list $x1 $y0 [expr {$x1 + $pin_band}] $y1]
}
set blocked_bands {}
foreach inst $macros {
  set band [pin_band $inst]
  lassign $band x0 y0 x1 y1
  if {$x0 < 0 || $x1 > $die_right} { lappend blocked_bands "[$inst getName]:edge" }
  if {[overlaps $band $notch]} { lappend blocked_bands "[$inst getName]:notch" }
  foreach other $macros {
    if {$other ne $inst && [overlaps $band [box_um [$other getBBox]]]} {
      lappend blocked_bands "[$inst getName]:[$other getName]"
    }
  }
}
verdict [expr {[llength $blocked_bands] == 0}] macro_pin_bands "$pin_band um band blocked: $blocked_bands"

# ------------------------------------------------------------------------------
# Macro regions and orientation
# ------------------------------------------------------------------------------

proc region_of {x y} {
  global notch_right notch_top
  if {$x < $notch_right && $y >= $notch_top} { return west_arm }
  if {$y < $notch_top && $x >= $notch_right} { return south_arm }
  if {$x >= $notch_right && $y >= $notch_top} { return body }
  return notch
}

set expected_regions {
  *u_tr_a*u_table_*      west_arm
  *u_tr_b*u_table_*      south_arm
  *u_aligner*u_buffer_*  body
  *u_control*u_tapset_*  any
}
set misplaced {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set region [region_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  set matched 0
  foreach {pattern wanted} $expected_regions {
    if {[string match $pattern [$inst getName]]} {
      set matched 1
      if {$wanted ne "any" && $wanted ne $region} { lappend misplaced "[$inst getName]:$region" }
    }
  }
  if {!$matched} { lappend misplaced "[$inst getName]:unexpected" }
}
verdict [expr {[llength $misplaced] == 0 && [llength $macros] == 8}] macro_regions \
  "[llength $macros] macros, misplaced: $misplaced"

# Tap sets sit on an outer edge of the die.
set inland {}
foreach inst $macros {
  if {![string match *u_tapset_* [$inst getName]]} continue
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {$x0 > 2.0 && $y0 > 2.0 && $die_right - $x1 > 2.0 && $die_top - $y1 > 2.0} {
    lappend inland [$inst getName]
  }
}
verdict [expr {[llength $inland] == 0}] tapset_outer_edge "not on an outer edge: $inland"

# Rotations would turn the M4 supply pins parallel to the M5 straps, and the
# pin edge must face the cells that the macro's signal pins connect to.
set turned {}
foreach inst $macros {
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    lappend turned "[$inst getName]:$orient"
    continue
  }
  set sum 0.0
  set count 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [[$peer getMaster] getType] eq "BLOCK"} continue
      lassign [$peer getLocation] x y
      set sum [expr {$sum + $x / $unit}]
      incr count
    }
  }
  if {$count == 0 || $stage eq "floorplan"} continue
  set centre [expr {$sum / $count}]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set faces [expr {[pin_side $inst] eq "west" ? $centre < ($x0 + $x1) / 2 : $centre > ($x0 + $x1) / 2}]
  if {!$faces} { lappend turned "[$inst getName]:[$inst getOrient]" }
}
verdict [expr {[llength $turned] == 0}] macro_orientation "rotated or facing away from its logic: $turned"

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

set pin_sides {
  adc_a_*    notch_top    M5
  adc_b_*    notch_right  M4
  clk_sample notch_corner M5
  det_*      east         M4
  fmt_*      east         M4
  reg_*      north        M5
  scan_*     north        M5
  test_mode  north        M5
  clk_reg    north        M5
  rst_*      north        M5
}

proc pin_edge {box} {
  global die_right die_top notch_left notch_right notch_top corner_clear
  lassign $box x0 y0 x1 y1
  set tolerance 0.001
  if {abs($y1 - $die_top) < $tolerance} { return north }
  if {abs($x1 - $die_right) < $tolerance} { return east }
  if {abs($y0 - $notch_top) < $tolerance && $x1 <= $notch_right} {
    return [expr {$x0 >= $notch_right - $corner_clear ? "notch_corner" : "notch_top"}]
  }
  if {abs($x0 - $notch_right) < $tolerance && $y1 <= $notch_top} { return notch_right }
  return elsewhere
}

set wrong {}
set unplaced {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  set pins [$port getBPins]
  if {[llength $pins] == 0} {
    lappend unplaced $name
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set edge [pin_edge [box_um $box]]
  set layer [[$box getTechLayer] getName]
  set matched 0
  foreach {pattern wanted_edge wanted_layer} $pin_sides {
    if {[string match $pattern $name]} {
      set matched 1
      if {$edge ne $wanted_edge || $layer ne $wanted_layer} { lappend wrong "$name:$edge:$layer" }
      break
    }
  }
  if {!$matched} { lappend wrong "$name:no_rule" }
}
verdict [expr {[llength $wrong] == 0 && [llength $unplaced] == 0}] pin_sides \
  "wrong: [lrange $wrong 0 5] unplaced: [lrange $unplaced 0 5]"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set top_signal [dict get $settings MAX_ROUTING_LAYER]
verdict [expr {$top_signal eq $limit_top_layer}] signal_layers \
  "flow routes signals up to $top_signal, limit $limit_top_layer"

set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia]} { lappend supply_layers [[$shape getTechLayer] getName] }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set supply_pins {}
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] { lappend supply_pins [[$box getTechLayer] getName] }
  }
}
set supply_pins [lsort -unique $supply_pins]
verdict [expr {"M8" in $supply_layers && "M9" in $supply_layers && $supply_pins eq $limit_supply_layer}] \
  supply_layers "grid on $supply_layers, supply pins on $supply_pins, limit $limit_supply_layer"

# Signal wiring is read from the DEF's NETS section, whose routing
# statements name the layer of every wire.
set high {}
set file [open $::env(CHECK_DEF)]
set in_nets 0
set net ""
while {[gets $file line] >= 0} {
  if {!$in_nets} {
    if {[regexp {^NETS\s} $line]} { set in_nets 1 }
    continue
  }
  if {[string match "END NETS*" $line]} break
  if {[regexp {^\s*-\s+(\S+)} $line -> name]} { set net $name }
  if {[regexp {(ROUTED|NEW)\s+(M8|M9|Pad)\M} $line]} { lappend high $net }
}
close $file
verdict [expr {[llength $high] == 0}] signal_wires "signal wires above M7: [lrange [lsort -unique $high] 0 4]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# Clock source of a flop, through clock gates and buffers.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] { return [$port getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return none }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_buffer $cell]} {
      set net [[lindex [lmap pin [$cell getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet]
    } else {
      return [$cell getName]
    }
  }
  return none
}

# Scan inputs and scan_out ports reached from a net, through buffers.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach port [$current getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} { lappend found [list port [$port getName]] }
    }
    foreach pin [$current getITerms] {
      if {![$pin isInputSignal]} continue
      set cell [$pin getInst]
      if {[[$pin getMTerm] getName] eq "SI"} {
        lappend found [list flop $cell]
      } elseif {[is_buffer $cell]} {
        foreach out [$cell getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}

if {$stage in {placed final}} {
  set in_chain [dict create]
  set chain_faults {}
  set lengths {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set domain [expr {$chain < $sample_chains ? "clk_sample" : "clk_reg"}]
    set length 0
    set last ""
    set ended 0
    while {$net ne "NULL"} {
      set loads [scan_loads $net]
      set flops [lsearch -all -inline -index 0 $loads flop]
      set ports [lsearch -all -inline -index 0 $loads port]
      if {[llength $flops] > 1} { lappend chain_faults "chain $chain forks"; break }
      if {[llength $flops] == 0} {
        if {[lsearch -exact -index 1 $ports "scan_out\[$chain\]"] >= 0} { set ended 1 }
        break
      }
      set flop [lindex $flops 0 1]
      if {[dict exists $in_chain [$flop getName]]} { lappend chain_faults "chain $chain loops"; break }
      dict set in_chain [$flop getName] $chain
      if {[clock_source $flop] ne $domain} {
        lappend chain_faults "chain $chain holds [$flop getName] of [clock_source $flop]"
      }
      set last $flop
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    if {!$ended} { lappend chain_faults "chain $chain does not reach scan_out\[$chain\]" }
    if {$last ne "" && [string match *first_stage* [$last getName]]} {
      lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
    }
    lappend lengths $length
  }
  set loose [expr {[llength $scan_flops] - [dict size $in_chain]}]
  verdict [expr {[llength $chain_faults] == 0 && $loose == 0}] scan_chains \
    "lengths $lengths, [llength $scan_flops] scan flops, $loose outside chains [lrange $chain_faults 0 3]"

  # The reset synchronizers keep their asynchronous flops out of scan.
  set scanned_resets {}
  foreach inst $scan_flops {
    if {[string match *reset_sync* [$inst getName]]} { lappend scanned_resets [$inst getName] }
  }
  verdict [expr {[llength $scanned_resets] == 0}] reset_synchronizers_unscanned "$scanned_resets"
}

# Every scan flop's SE is scan_en, through buffers.
set scan_enable_loads {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets current]
  foreach pin [$current getITerms] {
    if {![$pin isInputSignal]} continue
    set cell [$pin getInst]
    if {[[$pin getMTerm] getName] eq "SE"} { dict set scan_enable_loads [$cell getName] 1 }
    if {[is_buffer $cell]} {
      foreach out [$cell getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
}
set unenabled 0
foreach inst $scan_flops {
  if {![dict exists $scan_enable_loads [$inst getName]]} { incr unenabled }
}
set plain 0
foreach inst $cells {
  if {[regexp {^DFFH} [[$inst getMaster] getName]]} { incr plain }
}
verdict [expr {$unenabled == 0 && $plain == 0 && [llength $scan_flops] > 0}] scan_swap \
  "[llength $scan_flops] scan flops, $unenabled without scan_en, $plain plain flops left"

puts "floorplan_targets ($stage): $passed passed, $failed failed, $listed pending"
exit [expr {$failed > 0}]
