# ==============================================================================
# power_recovery.tcl  Threshold recovery on the routed database
# ==============================================================================

# The typical corner gives the power figures, and its hold is bounded with
# the other two. One set of extraction rules serves all three, where
# sign-off extracts maximum RC at SS, so the setup margin carries the
# difference.
define_corners slow fast typical
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
foreach lib $::env(TYPICAL_LIBS) {
  read_liberty -corner typical $lib
}
read_db $::env(LAYOUT_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set started [clock seconds]
set db      [ord::get_db]
set block   [ord::get_db_block]
set work    $::env(RECOVERY_DIR)

proc extract_wires {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::work/power_recovery_$label.spef
  write_spef $spef
  foreach corner {slow fast typical} {
    read_spef -corner $corner $spef
  }
}

# The constraints are read on extracted wires, as at sign-off, so that the
# port delays count from the mean register arrival of the routed tree.
extract_wires start
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

# SLVT share as the Vt-mix check counts it: taps, end caps and macros left out
proc slvt_share {} {
  set left_out {CORE_SPACER CORE_WELLTAP BLOCK BLOCK_BLACKBOX BLOCK_SOFT ENDCAP ENDCAP_PRE
                ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
  set cells 0
  set slvt  0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $left_out} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  list $slvt $cells [expr {100.0 * $slvt / $cells}]
}

# Internal, switching, leakage and total power of the design at TT, then the
# leakage of the SRAM macros
proc typical_power {} {
  set power [sta::design_power [sta::find_scene typical]]
  concat [lrange $power 0 3] [lindex $power 18]
}

proc design_slacks {} {
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

proc scene_slack {scene min_max} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $min_max -corner $scene -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc limit_violations {} {
  list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}

proc report_figures {label} {
  lassign [slvt_share] slvt cells share
  lassign [design_slacks] setup hold
  lassign [typical_power] internal switching leakage total macros
  lassign [limit_violations] slews caps
  puts [format "Power recovery %s: SLVT %d of %d cells (%.2f%%)" $label $slvt $cells $share]
  puts [format "Power recovery %s: worst setup %.2f ps (SS), worst hold %.2f ps (FF %.2f, TT %.2f, SS %.2f)" \
    $label $setup $hold [scene_slack fast min] [scene_slack typical min] [scene_slack slow min]]
  puts [format "Power recovery %s: slew violations %d, capacitance violations %d" $label $slews $caps]
  puts [format "Power recovery %s: TT leakage %.4f mW (standard cells %.4f), total %.3f mW (internal %.3f, switching %.3f)" \
    $label [expr {$leakage * 1e3}] [expr {($leakage - $macros) * 1e3}] [expr {$total * 1e3}] \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}]]
}

proc unrouted_nets {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { incr count }
  }
  return $count
}

report_figures before
set start_unrouted [unrouted_nets]

# ------------------------------------------------------------------------------
# Cells left alone
# ------------------------------------------------------------------------------

set protected {}

# Clock network: every cell from the clock ports down to the register and
# SRAM clock pins, clock gates and tree buffers alike
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set term [$block findBTerm [get_full_name $source]]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} { lappend queue [$term getNet] }
  }
}
set seen {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
    dict set protected [$inst getName] clock
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isDoNotTouch]} {
    dict set protected $name dont_touch
    continue
  }
  if {[string match ICG* [[$inst getMaster] getName]]} { dict set protected $name clock }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {[$term isInputSignal] && [[$inst getMaster] isSequential] && [[$term getMTerm] getName] eq "CLK"} continue
    dict set protected $name clock
  }
}

# Port registers keep their masters, because their clock pins are part of
# the port-skew balance and their paths carry the port budgets. The timing
# ends of port paths are noted for the bounds below.
set port_ends {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name in {clk_sample clk_reg scan_en test_mode}} continue
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
    foreach end $ends {
      dict set port_ends [get_full_name $end] 1
    }
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
    dict set port_ends [get_full_name $port] 1
  }
  if {$name in {rst_sample_n rst_reg_n}} continue
  foreach end $ends {
    if {[get_property $end is_port]} continue
    set cell [get_property $end instance]
    if {[get_property $cell is_sequential]} {
      dict set protected [[sta::sta_to_db_inst $cell] getName] port_register
    }
  }
}

set protected_counts {}
dict for {name reason} $protected {
  dict incr protected_counts $reason
}
puts "Power recovery: cells left alone $protected_counts"

# ------------------------------------------------------------------------------
# Bounds
# ------------------------------------------------------------------------------

# Every timing end keeps its setup slack at SS above the margin, or what it
# had if that was less, and its hold slack above the hold margin likewise.
# The limits of slew and capacitance gain no new violation.
set setup_margin $::env(RECOVERY_SETUP_MARGIN)
set hold_margin  $::env(RECOVERY_HOLD_MARGIN)
set tolerance    0.01

# The ends of port paths keep the setup slack that they had, whatever the
# margin. Their budgets count from the mean register arrival, which
# sign-off finds a few ps from this extraction's, and scan_in paths read up
# to 10 ps worse at sign-off than here.
set start_ends {}
set held {max {} min {}}
foreach pin [sta::endpoints] {
  set name  [get_full_name $pin]
  set setup [get_property $pin slack_max]
  set hold  [get_property $pin slack_min]
  set port_end [expr {[dict exists $port_ends $name] && $setup < 1e20}]
  set setup_bound [expr {($port_end ? $setup : min($setup, $setup_margin)) - $tolerance}]
  set hold_bound  [expr {min($hold, $hold_margin) - $tolerance}]
  lappend start_ends [list $pin $setup_bound $hold_bound]
  if {$port_end || $setup < $setup_margin} { dict set held max $name [list $pin $setup_bound] }
  if {$hold < $hold_margin} { dict set held min $name [list $pin $hold_bound] }
}
set start_limits [limit_violations]
puts [format "Power recovery: %d timing ends bound at %.1f ps setup and %.1f ps hold, %d held to their own setup slack, %d to their own hold slack" \
  [llength $start_ends] $setup_margin $hold_margin [dict size [dict get $held max]] [dict size [dict get $held min]]]

# The held ends are read one by one. Any other end below the margin breaks
# its bound, and the timer lists those ends without reading the rest.
proc end_bound_broken {min_max} {
  set margin [expr {$min_max eq "max" ? $::setup_margin : $::hold_margin}]
  set held [dict get $::held $min_max]
  dict for {name item} $held {
    lassign $item pin bound
    if {[get_property $pin slack_$min_max] < $bound} { return 1 }
  }
  set paths [find_timing_paths -path_delay $min_max -slack_max [expr {$margin - $::tolerance}] \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $paths {
    if {![dict exists $held [get_full_name [get_property $path endpoint]]]} { return 1 }
  }
  return 0
}

proc broken_bound {} {
  if {[end_bound_broken max]} { return setup }
  if {[end_bound_broken min]} { return hold }
  foreach now [limit_violations] before $::start_limits {
    if {$now > $before} { return slew }
  }
  return ""
}

# Ends that miss their bound, each with max or min
proc failing_ends {} {
  set ends {}
  foreach item $::start_ends {
    lassign $item pin setup hold
    if {[get_property $pin slack_max] < $setup} { lappend ends [list $pin max] }
    if {[get_property $pin slack_min] < $hold} { lappend ends [list $pin min] }
  }
  return $ends
}

# ------------------------------------------------------------------------------
# Trial changes
# ------------------------------------------------------------------------------

# A change is {instance from to cell}: the database instance, its master
# before and after, and the timer's cell.
proc apply_changes {changes} {
  foreach change $changes {
    lassign $change inst from to
    $inst swapMaster $to
  }
}

proc undo_changes {changes} {
  foreach change $changes {
    lassign $change inst from to
    $inst swapMaster $from
  }
}

# A batch that holds every bound is kept whole. Where it breaks setup, the
# changed cells on the failing paths are taken back and tried alone later,
# and the rest is kept if it then holds. Any other miss halves the batch,
# so that a change that breaks a bound alone is refused with that bound.
set refused {setup 0 hold 0 slew 0 other 0}
set single  {}
proc try_changes {changes} {
  apply_changes $changes
  set reason [broken_bound]
  if {$reason eq ""} {
    lappend ::kept {*}$changes
    return
  }
  if {$reason eq "setup" && [llength $changes] > 1} {
    set suspects {}
    set others   {}
    foreach change $changes {
      if {[cell_slack [lindex $change 3]] < $::setup_margin} {
        lappend suspects $change
      } else {
        lappend others $change
      }
    }
    if {[llength $suspects] && [llength $others]} {
      undo_changes $suspects
      lappend ::single {*}$suspects
      if {[broken_bound] eq ""} {
        lappend ::kept {*}$others
        return
      }
      undo_changes $others
      try_changes $others
      return
    }
  }
  undo_changes $changes
  if {[llength $changes] == 1} {
    dict incr ::refused $reason
    return
  }
  set half [expr {[llength $changes] / 2}]
  try_changes [lrange $changes 0 [expr {$half - 1}]]
  try_changes [lrange $changes $half end]
}

# Worst setup slack of every path through a cell
proc cell_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}

# Candidates go in order of their slack, most first, and are timed again
# before each trial, since the changes before them take slack from shared
# paths. One that has fallen to the margin is refused without a trial.
set batch_size $::env(RECOVERY_BATCH)
proc recover {label candidates} {
  set ::kept   {}
  set ::single {}
  set ordered {}
  foreach candidate $candidates {
    lassign $candidate cell inst from to
    lappend ordered [list [cell_slack $cell] [list $inst $from $to $cell]]
  }
  set ordered [lsort -real -decreasing -index 0 $ordered]
  set fallen 0
  for {set first 0} {$first < [llength $ordered]} {incr first $::batch_size} {
    set batch {}
    foreach item [lrange $ordered $first [expr {$first + $::batch_size - 1}]] {
      set change [lindex $item 1]
      if {[cell_slack [lindex $change 3]] <= $::setup_margin} {
        dict incr ::refused setup
        incr fallen
        continue
      }
      lappend batch $change
    }
    if {[llength $batch]} { try_changes $batch }
  }
  set retried [llength $::single]
  while {[llength $::single]} {
    set ::single [lassign $::single change]
    if {[cell_slack [lindex $change 3]] <= $::setup_margin} {
      dict incr ::refused setup
      incr fallen
      continue
    }
    try_changes [list $change]
  }
  puts [format "Power recovery: %s, %d candidates, %d kept, %d tried alone, %d fell to the margin before their trial, %d s" \
    $label [llength $candidates] [llength $::kept] $retried $fallen [expr {[clock seconds] - $::started}]]
  return $::kept
}

# Instance of a candidate cell, or none where the cell is left alone or a
# path through it is at or below the margin
proc usable {cell} {
  set inst [sta::sta_to_db_inst $cell]
  if {[dict exists $::protected [$inst getName]]} { return {} }
  if {[[$inst getMaster] getType] ne "CORE"} { return {} }
  if {[cell_slack $cell] <= $::setup_margin} {
    incr ::below_margin
    return {}
  }
  return $inst
}

# ==============================================================================
# SLVT cells back to LVT
# ==============================================================================

# The twin has the same footprint and pins, so no wire changes. A twin that
# the list of cells not to use bars is taken only where the cell's own
# master is barred as well (the scan flops), since that list keeps such
# cells from the repair, not from a threshold.
#
# Sizes stay as they are. Every smaller drive that the list allows has
# another width and other pins, and routing the resized cells again moved
# untouched nets as well, the root of clk_sample among them, which cost
# paths without a resized cell more than the margin.
proc dont_use {name} {
  set cells [get_lib_cells -quiet */$name]
  expr {![llength $cells] || [get_property [lindex $cells 0] dont_use]}
}

set below_margin 0
set candidates {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_SL $master]} continue
  set inst [usable $cell]
  if {$inst eq ""} continue
  set twin [string range $master 0 end-2]L
  if {[$db findMaster $twin] eq "NULL" || ([dont_use $twin] && ![dont_use $master])} {
    dict incr refused other
    continue
  }
  lappend candidates [list $cell $inst [$db findMaster $master] [$db findMaster $twin]]
}
puts "Power recovery: SLVT cells at or below the margin, not tried: $below_margin"
set to_lvt [recover "SLVT to LVT" $candidates]

# ==============================================================================
# Result on extracted wires
# ==============================================================================

# No wire changes, so the extraction gives the start's wires again. It is
# repeated so that the result stands on its own extraction.
extract_wires recovered
set reason [broken_bound]
set ends   [failing_ends]

puts [format "Power recovery: returned to LVT %d, downsized 0" [llength $to_lvt]]
puts [format "Power recovery: refused: setup %d, hold %d, slew %d, other %d" \
  [dict get $refused setup] [dict get $refused hold] [dict get $refused slew] [dict get $refused other]]
report_figures after
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set changed 0
foreach change $to_lvt {
  lassign $change inst from to
  if {[$inst getMaster] ne $to || [$from getWidth] != [$to getWidth]} { incr changed }
}

set unrouted [unrouted_nets]

set failures {}
if {$unrouted > $start_unrouted} { lappend failures "[expr {$unrouted - $start_unrouted}] more nets without wires" }
if {$reason ne ""} {
  lappend failures "$reason bound broken on extracted wires at [llength $ends] ends"
  foreach end [lrange $ends 0 9] {
    lassign $end pin min_max
    puts [format "Power recovery: %s slack %.2f ps at %s" $min_max [get_property $pin slack_$min_max] [get_full_name $pin]]
  }
}
if {$changed} { lappend failures "$changed swaps without their twin or with another width" }
puts [format "Power recovery: run time %d s" [expr {[clock seconds] - $started}]]
if {[llength $failures]} {
  puts "Power recovery FAIL: [join $failures {, }]"
  exit 1
}

write_db $::env(LAYOUT_OUT)
puts "Power recovery PASS"
