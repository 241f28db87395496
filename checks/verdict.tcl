# ==============================================================================
# verdict.tcl  One PASS or FAIL line from a check's log
# ==============================================================================

# Usage: tclsh verdict.tcl NAME LOG EXIT_STATUS [RECORD]
#
# A check passes only when its run exited with 0 and its log holds a PASS
# line and no FAIL line. A missing log, a crash or a timeout fails.

lassign $argv name log status record

proc finish {verdict line} {
  global record name log
  puts $line
  if {$record ne ""} {
    set file [open $record a]
    puts $file "$line  \[$log\]"
    close $file
  }
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {![file exists $log]} {
  finish FAIL "FAIL  $name  no log $log (exit $status)"
}

set file [open $log]
set lines [split [read $file] "\n"]
close $file

set pass_line ""
set fail_line ""
foreach line $lines {
  if {[string match "PASS  $name  *" $line]} {
    set pass_line $line
  } elseif {[string match "FAIL  $name  *" $line] && $fail_line eq ""} {
    set fail_line $line
  } elseif {[string match "  *" $line]} {
    puts $line
  }
}

if {$status == 124} {
  finish FAIL "FAIL  $name  timed out (log $log)"
}
if {$fail_line ne ""} {
  finish FAIL $fail_line
}
if {$pass_line eq ""} {
  finish FAIL "FAIL  $name  no verdict, exit $status (log $log)"
}
if {$status != 0} {
  finish FAIL "FAIL  $name  exit $status after a pass line (log $log)"
}
finish PASS $pass_line
