# ==============================================================================
# pin_layer_swap.tcl  Deliberate test bug: one ADC pin moved to M4
# ==============================================================================

# Deliberate test bug. The pin of adc_a_data[0] in the DEF's PINS section is
# moved from M5 to M4, off the layer that reader A's bus must use. The
# floorplan check must fail on its pin sides.
#
# Usage: tclsh pin_layer_swap.tcl DEF, which is rewritten in place

set path [lindex $argv 0]
set in   [open $path]
set out  [open $path.fault w]
set section ""
set inside  0
set moved   0
while {[gets $in line] >= 0} {
  if {[regexp {^(PINS|END PINS)\M} $line -> section]} {
    set inside 0
  } elseif {$section eq "PINS" && [regexp {^\s*- (\S+) } $line -> name]} {
    set inside [expr {$name eq "adc_a_data\[0\]"}]
  } elseif {$inside && [regsub {\+ LAYER M5 } $line {+ LAYER M4 } line]} {
    incr moved
  }
  puts $out $line
}
close $in
close $out
file rename -force $path.fault $path
puts "pin_layer_swap: $moved shape of adc_a_data\[0\] moved to M4"
