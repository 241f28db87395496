# ==============================================================================
# power_ratios.tcl  Idle and single-reader power against full load
# ==============================================================================

# Usage: tclsh power_ratios.tcl FOLDER IDLE_MAX_PCT SINGLE_MAX_PCT BENCH_PERIOD_NS
#
# FOLDER holds, for each run, the window of the RTL run (window_RUN.log), the
# log of the netlist run (gate_RUN.log) and its power (RUN.result).

lassign $argv folder idle_limit single_limit bench_period

set runs {workload idle reader_a reader_b}
set problems {}

proc fail {message} {
  puts "FAIL  power_ratios  $message"
  exit 1
}

if {![string is double -strict $bench_period]} {
  fail "no bench period given"
}

proc read_file {path} {
  if {![file exists $path]} {
    fail "$path missing"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# ------------------------------------------------------------------------------
# Runs and their power
# ------------------------------------------------------------------------------

# A window must start at the same time on the netlist as on the RTL, end with
# no testbench failure, and its power must come from that window.
set power [dict create]
foreach run $runs {
  set window [read_file $folder/window_$run.log]
  set gate   [read_file $folder/gate_$run.log]
  if {![regexp "WINDOW $run start_ps (\\d+)" $window -> rtl_start]} {
    fail "the RTL run $run gives no window start"
  }
  if {![regexp "WINDOW $run start_ps (\\d+)" $gate -> gate_start]} {
    fail "the netlist run $run gives no window start"
  }
  if {![regexp "WINDOW $run end_ps (\\d+) failures (\\d+)" $gate -> gate_end failures]} {
    fail "the netlist run $run did not reach the end of its window"
  }
  if {![regexp "WINDOW $run period_ps (\\S+)" $gate -> gate_period]} {
    fail "the netlist run $run gives no sample period"
  }
  if {abs($gate_period - 1000.0 * $bench_period) > 0.5} {
    lappend problems "$run ran at a sample period of $gate_period ps, not [expr {1000.0 * $bench_period}] ps"
  }
  if {$gate_start != $rtl_start} {
    lappend problems "$run window starts at $gate_start ps on the netlist and $rtl_start ps on the RTL"
  }
  if {$failures != 0} {
    lappend problems "$run run has $failures testbench failures"
  }

  set result [read_file $folder/$run.result]
  if {![regexp {stdcell_mw ([0-9.]+) macro_mw ([0-9.]+) total_mw ([0-9.]+) window_ns ([0-9.]+) nets ([0-9.]+) parasitics (\S+) corner (\S+)} \
          $result -> cells macro total window_ns nets parasitics corner]} {
    fail "$folder/$run.result not understood"
  }
  set expected_ns [expr {($gate_end - $gate_start) / 1000.0}]
  if {abs($window_ns - $expected_ns) > 1.0} {
    lappend problems "$run activity covers $window_ns ns, its window $expected_ns ns"
  }
  dict set power $run $cells
  puts [format "  %-9s %9.3f mW standard cells  %9.3f mW macros  window %8.1f ns  nets %5.1f%%  parasitics %s" \
          $run $cells $macro $window_ns $nets $parasitics]
}

# ------------------------------------------------------------------------------
# Ratios
# ------------------------------------------------------------------------------

set full [dict get $power workload]
if {$full <= 0} {
  fail "full-load standard-cell power is $full mW"
}
set idle     [expr {100.0 * [dict get $power idle] / $full}]
set reader_a [expr {100.0 * [dict get $power reader_a] / $full}]
set reader_b [expr {100.0 * [dict get $power reader_b] / $full}]

if {$idle > $idle_limit} {
  lappend problems [format "idle at %.1f%% of full load" $idle]
}
foreach {name share} [list A $reader_a B $reader_b] {
  if {$share > $single_limit} {
    lappend problems [format "reader %s alone at %.1f%% of full load" $name $share]
  }
}

set figure [format "idle %.1f%% (limit %s%%), reader A %.1f%% and reader B %.1f%% (limit %s%%) of %.3f mW full load at %s, sample period %.1f ps, parasitics %s" \
              $idle $idle_limit $reader_a $reader_b $single_limit $full $corner [expr {1000.0 * $bench_period}] $parasitics]
if {[llength $problems] == 0} {
  puts "PASS  power_ratios  $figure"
} else {
  foreach problem $problems {
    puts "  $problem"
  }
  fail $figure
}
