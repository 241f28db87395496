# ==============================================================================
# gating_bypass.tcl  Deliberate test bug: clock gates replaced by buffers
# ==============================================================================

# Deliberate test bug. Every integrated clock gate of the netlist becomes a
# buffer from its clock input to its gated clock, so no flop is gated any
# more. The gating share check must fail on the netlist that this writes.
#
# Usage: tclsh gating_bypass.tcl INPUT_NETLIST OUTPUT_NETLIST

lassign $argv input output
set in [open $input]
set text [read $in]
close $in

set pattern {ICGx1_ASAP7_75t_L\s+(\S+)\s*\(([^;]*)\);}
set result  ""
set start   0
set count   0
foreach {range name pins} [regexp -all -inline -indices $pattern $text] {
  lassign $range first last
  set pins [string range $text {*}$pins]
  set name [string range $text {*}$name]
  regexp {\.GCLK\s*\(([^)]*)\)} $pins -> gated
  regexp {\.CLK\s*\(([^)]*)\)} $pins -> clock
  append result [string range $text $start [expr {$first - 1}]]
  append result "BUFx2_ASAP7_75t_L $name (.A($clock), .Y($gated));"
  set start [expr {$last + 1}]
  incr count
}
append result [string range $text $start end]

set out [open $output w]
puts -nonewline $out $result
close $out
puts "gating_bypass: $count clock gates replaced by buffers"
