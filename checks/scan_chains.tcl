# ==============================================================================
# scan_chains.tcl  Shifted chain lengths against the stitch
# ==============================================================================

# Usage: tclsh scan_chains.tcl STITCH_LOG SIMULATION_LOG CHAINS NETLIST

lassign $argv stitch_log simulation_log chains netlist

proc fail {message} {
  puts "FAIL  scan_shift  $message"
  exit 1
}

foreach path [list $stitch_log $simulation_log] {
  if {![file exists $path]} {
    fail "$path missing"
  }
}

# ------------------------------------------------------------------------------
# Stitched and measured chains
# ------------------------------------------------------------------------------

set stitched [dict create]
set file [open $stitch_log]
foreach line [split [read $file] "\n"] {
  if {[regexp {Scan chain (\d+): (\d+) flops} $line -> chain length]} {
    dict set stitched $chain $length
  }
}
close $file

set measured [dict create]
set file [open $simulation_log]
foreach line [split [read $file] "\n"] {
  if {[regexp {^CHAIN (\d+) (\d+) (inverting|non-inverting)$} $line -> chain length polarity]} {
    dict set measured $chain [list $length $polarity]
  } elseif {[regexp {^CHAIN (\d+) broken (.*)$} $line -> chain detail]} {
    dict set measured $chain [list broken $detail]
  }
}
close $file

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

set faults {}
set flops  0
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![dict exists $stitched $chain]} {
    lappend faults "chain $chain not in the stitch log"
    continue
  }
  if {![dict exists $measured $chain]} {
    lappend faults "chain $chain not reported by the simulation"
    continue
  }
  set length [dict get $stitched $chain]
  incr flops $length
  lassign [dict get $measured $chain] shifted polarity
  set expected [expr {$length % 2 ? "inverting" : "non-inverting"}]
  if {$shifted eq "broken"} {
    lappend faults "chain $chain broken $polarity"
  } elseif {$shifted != $length} {
    lappend faults "chain $chain shifts through $shifted flops, stitched with $length"
  } elseif {$polarity ne $expected} {
    lappend faults "chain $chain of $length flops is $polarity, expected $expected"
  }
  puts [format "  chain %2d  stitched %4d  shifted %-6s  %s" $chain $length $shifted $polarity]
}
if {[dict size $stitched] != $chains} {
  lappend faults "stitch log lists [dict size $stitched] chains, not $chains"
}

if {[llength $faults] == 0} {
  puts "PASS  scan_shift  $chains chains shift $flops flops as stitched, with the inversion of their QN outputs, in [file tail $netlist]"
} else {
  foreach fault $faults {
    puts "  $fault"
  }
  fail "[llength $faults] of $chains chains differ from the stitch in [file tail $netlist] ([lindex $faults 0])"
}
