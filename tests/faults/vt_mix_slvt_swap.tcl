# ==============================================================================
# vt_mix_slvt_swap.tcl  Deliberate test bug: LVT cells swapped to SLVT
# ==============================================================================

# Deliberate test bug. Every second LVT cell of the DEF's COMPONENTS section
# is renamed to its SLVT twin, which lifts the SLVT share far above its limit.
# The Vt mix check must fail on the DEF that this writes.
#
# Usage: tclsh vt_mix_slvt_swap.tcl INPUT_DEF OUTPUT_DEF

lassign $argv input output
set in  [open $input]
set out [open $output w]
set inside  0
set swapped 0
set count   0
while {[gets $in line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    set inside 0
  } elseif {$inside && [regexp {^(\s*- \S+ )(\w+)_ASAP7_75t_L(\s.*)?$} $line -> head cell tail]} {
    if {![string match TAPCELL* $cell] && [incr count] % 2 == 0} {
      set line "$head${cell}_ASAP7_75t_SL$tail"
      incr swapped
    }
  }
  puts $out $line
}
close $in
close $out
puts "vt_mix_slvt_swap: $swapped LVT cells renamed to SLVT"
