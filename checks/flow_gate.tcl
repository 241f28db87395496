# ==============================================================================
# flow_gate.tcl  CI gate on the last stage of the flow
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set design  $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set output  $::env(GATE_DIR)
file mkdir $output

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# ------------------------------------------------------------------------------
# Pending list
# ------------------------------------------------------------------------------

# Rows are NAME:CHECK or NAME:CHECK:ITEM followed by a reason, with * as the
# only wildcard, and a missing file lists nothing. The checks and items take
# sign-off's names where they have one, so that one row covers both:
#   constrained   unconstrained/ENDPOINT
#   placement     overlap, macro_overlap, outside_die and the other categories
#   grid          VDD, VSS
#   routing       unrouted, drc/TYPE/LAYER
#   slack         setup/func/CORNER, hold/func/CORNER

set pending {}
if {[file exists $::env(GATE_PENDING)]} {
  foreach line [split [read_text $::env(GATE_PENDING)] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    # A key without a colon is a miss of one of the project's own checks.
    if {[string first : [lindex [split $line] 0]] < 0} {
      continue
    }
    if {![regexp {^([^:\s]+):([^:\s]+)(?::(\S+))?\s+\S} $line -> name check item]} {
      error "unreadable row in $::env(GATE_PENDING): $line"
    }
    lappend pending [list $name $check $item]
  }
}

proc wildcard {pattern} {
  string map {\\ \\\\ [ \\[ ] \\] ? \\?} $pattern
}

proc listed {check item} {
  foreach row $::pending {
    lassign $row name listed_check listed_item
    if {![string match [wildcard $name] $::design] || $listed_check ne $check} {
      continue
    }
    if {$listed_item eq "" || [string match [wildcard $listed_item] $item]} {
      return 1
    }
  }
  return 0
}

set entries {}
set judged {}

proc record {check item figure {passed 0}} {
  set verdict [expr {$passed ? "pass" : [listed $check $item] ? "pending" : "FAIL"}]
  lappend ::entries [list $check $item $figure $verdict]
}

# ------------------------------------------------------------------------------
# Last stage reached
# ------------------------------------------------------------------------------

# A later database counts only if it is newer than the one before it, so that
# a stale route from an older run is never judged.
set stage ""
set candidates {3_place 4_cts 5_route 6_final}
# An ECO has only its final database, which GATE_STAGE names.
if {[info exists ::env(GATE_STAGE)]} {
  set candidates [list $::env(GATE_STAGE)]
}
foreach candidate $candidates {
  set database $results/$candidate.odb
  if {![file exists $database]} {
    break
  }
  if {$stage ne "" && [file mtime $database] < [file mtime $results/$stage.odb]} {
    break
  }
  set stage $candidate
}
if {$stage eq ""} {
  error "no placed database in $results"
}
set clock_tree [expr {$stage ne "3_place"}]
set routed     [expr {$stage in {5_route 6_final}}]

# The design is loaded with no constraints, and the project's own file is
# read once the parasitics are in, as sign-off reads its mission mode: test
# controls held low and, after the tree, port delays counted from the mean
# clock arrival, which at_mean_arrival takes from the timed clock tree.
set unconstrained $output/no_constraints.sdc
close [open $unconstrained w]
set depth [llength [file split $results]]
set relative [file join {*}[lrepeat [expr {$depth - 1}] ..] \
  {*}[lrange [file split [file normalize $unconstrained]] 1 end]]
load_design $stage.odb $relative
set block [ord::get_db_block]

# Extracted wires reach the timer only through a SPEF, read for each corner.
set parasitics ""
if {$stage eq "6_final" && [file exists $results/6_final.spef]} {
  set parasitics $results/6_final.spef
} elseif {$routed} {
  # Opens are a fault of their own below, so extraction takes them as they
  # are and the slack is still judged.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
  set parasitics $output/$stage.spef
  write_spef $parasitics
} else {
  estimate_parasitics -placement
}
proc read_parasitics {path} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $path
  }
}
if {$parasitics ne ""} {
  read_parasitics $parasitics
}

set ::SIGNOFF_MODE func
if {$clock_tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(GATE_SDC)

# A load that the constraints set after the parasitics is timed only once
# they are read again.
if {$parasitics ne ""} {
  read_parasitics $parasitics
}

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------

set report $output/check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $report
set expected 0
set endpoints {}
foreach line [split [read_text $report] \n] {
  if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    set expected $count
  } elseif {[regexp {^\s+(\S+)$} $line -> endpoint]} {
    lappend endpoints $endpoint
  } elseif {[string trim $line] ne ""} {
    error "unexpected line in $report: $line"
  }
}
if {[llength $endpoints] != $expected} {
  error "$report names [llength $endpoints] endpoints against a count of $expected"
}
foreach endpoint $endpoints {
  record constrained unconstrained/$endpoint 1
}
lappend judged constrained

# ------------------------------------------------------------------------------
# Placement and macros
# ------------------------------------------------------------------------------

set report $output/check_placement.rpt
file delete $report
set failed [catch {check_placement -verbose -report_file_name $report} message]
set categories 0
if {[file exists $report]} {
  set text [read_text $report]
  set starts [regexp -all -inline -indices {"(\w+)_failures"} $text]
  foreach {whole name} $starts {next_whole next_name} [lrange $starts 2 end] {
    set end [expr {$next_whole eq "" ? [string length $text] : [lindex $next_whole 0]}]
    set body [string range $text [lindex $whole 1] $end]
    set category [string tolower [string range $text {*}$name]]
    record placement $category [regexp -all {"sources"} $body]
    incr categories
  }
}
if {$failed && $categories == 0} {
  error "check_placement failed without a readable report: $message"
}
lappend judged placement

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies [$net getName]
  }
}
if {$supplies eq ""} {
  error "no supply net in $stage.odb"
}
foreach supply $supplies {
  set report $output/check_power_grid_$supply.rpt
  file delete $report
  set failed [catch {check_power_grid -net $supply -error_file $report} connected]
  set shapes 0
  if {[file exists $report]} {
    set shapes [regexp -all -line {^violation type:} [read_text $report]]
  }
  if {$failed || !$connected || $shapes > 0} {
    record grid $supply $shapes
  }
}
lappend judged grid

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

if {$routed} {
  # Unrouted nets are one item, with their names in a file of their own
  if {![design_is_routed]} {
    set unrouted [open $output/unrouted_nets.txt w]
    set count 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
      }
      set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
      if {$pins > 1 && [$net getWire] eq "NULL"} {
        puts $unrouted [$net getName]
        incr count
      }
    }
    close $unrouted
    record routing unrouted $count
  }

  # The router's own report, as the flow wrote it at the end of routing
  set report $::env(REPORTS_DIR)/5_route_drc.rpt
  if {[info exists ::env(GATE_DRC_REPORT)]} {
    set report $::env(GATE_DRC_REPORT)
  }
  if {![file exists $report]} {
    error "the router's violation report $report is missing"
  }
  set violations {}
  set type ""
  foreach line [split [read_text $report] \n] {
    if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line -> type]} {
      continue
    }
    if {[regexp {on Layer\s+(\S+)} $line -> layer]} {
      if {$type eq ""} {
        error "violation without a type in $report: $line"
      }
      dict incr violations [string map {" " _} $type]/$layer
      set type ""
    }
  }
  if {$type ne ""} {
    error "violation without a layer in $report"
  }
  dict for {rule count} $violations {
    record routing drc/$rule $count
  }
  lappend judged routing
}

# ------------------------------------------------------------------------------
# Setup and hold slack
# ------------------------------------------------------------------------------

if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# Hold is judged from the clock tree on, because the flow repairs hold only
# once the clocks are propagated. The flow times the functional mode alone.
set mode func
set checks {max setup}
if {$clock_tree} {
  lappend checks min hold
}
foreach corner $::env(CORNERS) {
  foreach {delay check} $checks {
    set report $output/slack_${check}_$corner.rpt
    report_checks -path_delay $delay -corner $corner -format slack_only > $report
    set worst ""
    foreach line [split [read_text $report] \n] {
      if {[regexp {^\S.*\s(-?\d+\.\d+)$} $line -> slack]} {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    if {$worst eq ""} {
      error "no path group in $report"
    }
    record slack $check/$mode/$corner $worst [expr {$worst >= 0}]
  }
}
lappend judged slack

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set row "%-12s %-48s %12s  %s"
set lines [list "Flow gate of $design at $stage" "" [format $row check item figure verdict]]
foreach check $judged {
  set found [lsearch -all -inline -exact -index 0 $entries $check]
  if {$found eq ""} {
    lappend lines [format $row $check - 0 pass]
  }
  foreach entry $found {
    lappend lines [format $row {*}$entry]
  }
}
if {!$clock_tree} {
  lappend lines [format $row slack hold/$mode/* - "not judged before the clock tree"]
}
if {!$routed} {
  lappend lines [format $row routing * - "not judged before routing"]
}
set failures [llength [lsearch -all -exact -index 3 $entries FAIL]]
if {$failures} {
  lappend lines "" "FLOW GATE FAIL: $failures faults not listed in $::env(GATE_PENDING)"
} else {
  lappend lines "" "FLOW GATE PASS"
}

set summary [open $output/flow_gate.rpt w]
foreach line $lines {
  puts $line
  puts $summary $line
}
close $summary

if {$failures} {
  exit 1
}
