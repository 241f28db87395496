# ==============================================================================
# power_goals.tcl  Own power goals of one grade
# ==============================================================================

# Usage: tclsh power_goals.tcl FOLDER STDCELL_MAX_MW CLOCK_GAP_MAX_MW SRAM_IDLE_MAX_MW
#
# FOLDER holds the power check's results of the four runs at one grade.

lassign $argv folder stdcell_max clock_gap_max sram_idle_max

proc fail {message} {
  puts "FAIL  power_goals  $message"
  exit 1
}

foreach value [list $stdcell_max $clock_gap_max $sram_idle_max] {
  if {![string is double -strict $value]} {
    fail "goal '$value' is not a number"
  }
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set figures [dict create]
foreach run {workload idle reader_a reader_b} {
  set path $folder/$run.result
  if {![file exists $path]} {
    fail "$path missing"
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {stdcell_mw ([0-9.]+) macro_mw ([0-9.]+) .* clock_mw ([0-9.]+)} $text -> cells macro clock]} {
    fail "$path has no standard-cell, macro and clock figures"
  }
  dict set figures $run [list $cells $macro $clock]
}

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

set problems {}
set full_cells [lindex [dict get $figures workload] 0]
set clock_a    [lindex [dict get $figures reader_a] 2]
set clock_b    [lindex [dict get $figures reader_b] 2]
set clock_gap  [expr {$clock_b - $clock_a}]
set sram_idle  [lindex [dict get $figures idle] 1]

if {$full_cells > $stdcell_max} {
  lappend problems [format "standard cells at full load %.3f mW, goal %s mW" $full_cells $stdcell_max]
}
if {abs($clock_gap) > $clock_gap_max} {
  lappend problems [format "reader B alone's clock network %.3f mW against reader A alone's %.3f mW, goal within %s mW" \
                      $clock_b $clock_a $clock_gap_max]
}
if {$sram_idle > $sram_idle_max} {
  lappend problems [format "SRAM power at idle %.3f mW, goal %s mW" $sram_idle $sram_idle_max]
}

set figure [format "standard cells at full load %.3f mW (goal %s), clock network reader B alone %.3f mW and reader A alone %.3f mW (gap %+.3f, goal %s), SRAM at idle %.3f mW (goal %s), %s" \
              $full_cells $stdcell_max $clock_b $clock_a $clock_gap $clock_gap_max $sram_idle $sram_idle_max $folder]
if {[llength $problems] == 0} {
  puts "PASS  power_goals  $figure"
} else {
  foreach problem $problems {
    puts "  $problem"
  }
  fail $figure
}
