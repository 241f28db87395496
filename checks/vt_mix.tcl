# ==============================================================================
# vt_mix.tcl  SLVT share of the standard cells of a layout
# ==============================================================================

set design $::env(CHECK_DESIGN)
set limit  $::env(CHECK_SLVT_MAX_PCT)

proc fail {message} {
  puts "FAIL  vt_mix  $message"
  exit 1
}

if {![file exists $design]} {
  fail "design $design missing"
}

# ------------------------------------------------------------------------------
# Layout or netlist
# ------------------------------------------------------------------------------

foreach lef $::env(CHECK_LEFS) {
  if {![file exists $lef]} {
    fail "LEF $lef missing"
  }
  read_lef $lef
}

switch -glob -- $design {
  *.def {
    read_def $design
  }
  *.v - *.v.gz {
    read_verilog $design
    link_design $::env(CHECK_TOP)
  }
  default {
    fail "$design is neither a DEF nor a Verilog netlist"
  }
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design read from $design"
}

# ------------------------------------------------------------------------------
# Count by threshold
# ------------------------------------------------------------------------------

# Fill, decap and well taps have no function and are left out, and so are the
# SRAM macros. Tie cells and clock gates count as cells.
set left_out {CORE_SPACER CORE_WELLTAP BLOCK BLOCK_BLACKBOX BLOCK_SOFT
              ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT
              ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT COVER COVER_BUMP}
set counts  [dict create]
set skipped [dict create]
set cells   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {$type in $left_out} {
    dict incr skipped $type
    continue
  }
  set name [$master getName]
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> threshold]} {
    fail "cell [$inst getName] of master $name has no threshold in its name"
  }
  dict incr counts $threshold
  incr cells
}
if {$cells == 0} {
  fail "no standard cells in $design"
}

dict for {type count} $skipped {
  puts [format "  left out  %-14s %7d" $type $count]
}
foreach threshold [lsort [dict keys $counts]] {
  set count [dict get $counts $threshold]
  puts [format "  counted   %-14s %7d  %5.1f%%" $threshold $count [expr {100.0 * $count / $cells}]]
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set slvt  [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set share [expr {100.0 * $slvt / $cells}]
set figure [format "SLVT %.1f%% of %d cells (%d SLVT, limit %s%%) in %s" \
              $share $cells $slvt $limit [file tail $design]]
if {$share <= $limit} {
  puts "PASS  vt_mix  $figure"
} else {
  puts "FAIL  vt_mix  $figure"
  exit 1
}
