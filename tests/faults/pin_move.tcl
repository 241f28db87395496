# ==============================================================================
# pin_move.tcl  Abstract copy with one pin moved one track
# ==============================================================================

# Usage: tclsh pin_move.tcl LEF OUT
# The first rectangle of adc_a_data[0] moves 0.144 um east.

lassign $argv source target
set file [open $source]
set text [read $file]
close $file

set start [string first "PIN adc_a_data\[0\]" $text]
set at [string first " RECT " $text $start]
set end [string first ";" $text $at]
set rect [string range $text $at $end]
lassign [regexp -all -inline {[-0-9.]+} $rect] x1 y1 x2 y2
set moved [format "RECT %.3f %s %.3f %s ;" [expr {$x1 + 0.144}] $y1 [expr {$x2 + 0.144}] $y2]
set text [string replace $text $at $end $moved]

set file [open $target w]
puts -nonewline $file $text
close $file
puts "pin_move: adc_a_data\[0\] '$rect' now '$moved'"
