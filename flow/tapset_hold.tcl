# ==============================================================================
# tapset_hold.tcl  Hold at FF of every tap-set input pin
# ==============================================================================

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_IN)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORT_SPEF)
read_spef $::env(REPORT_SPEF)

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
source $::env(REPORT_SDC)

# Sign-off's derates: 5% OCV, and 10% on the macros, whose views are
# typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach macro {fakeram7_128x64 fakeregfile_64x64 fakeram7_64x256} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells $macro/$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells $macro/$macro]
}

proc fail {message} {
  puts "FAIL  tapset_hold  $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Tap-set macros and their clocks
# ------------------------------------------------------------------------------

set macros [get_cells -quiet u_control.u_tapset_?.u_macro]
if {[llength $macros] != 2} {
  fail "[llength $macros] tap-set macros found, not 2"
}
set mean [mean_clock_arrival clk_sample]
puts [format "mean register arrival %.1f ps" $mean]
foreach macro $macros {
  set clock_pin [get_pins [get_full_name $macro]/clk]
  set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  puts [format "clock %-32s %.1f ps (mean %+.1f), driven by %s (%s)" [get_full_name $clock_pin] \
          [get_property $clock_pin arrival_max_rise] [expr {[get_property $clock_pin arrival_max_rise] - $mean}] \
          [get_full_name $driver] [get_property [get_property $driver instance] ref_name]]
}

# ------------------------------------------------------------------------------
# Hold slack of each input pin
# ------------------------------------------------------------------------------

set margin $::env(TAPSET_HOLD_MARGIN)
set rows {}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} {
      fail "[get_full_name $pin] has no hold check"
    }
    lappend rows [list $slack [get_full_name $pin]]
  }
}
set rows [lsort -real -index 0 $rows]
set below 0
foreach row $rows {
  if {[lindex $row 0] < $margin} { incr below }
}
puts "\n== worst tap-set input pins at FF"
foreach row [lrange $rows 0 9] {
  puts [format "pin %-48s hold slack %7.1f ps" [lindex $row 1] [lindex $row 0]]
}
lassign [lindex $rows 0] worst worst_pin
set figure [format "%d tap-set input pins at FF, worst hold slack %.1f ps at %s, %d below %s ps" \
              [llength $rows] $worst $worst_pin $below $margin]
if {[llength $rows] != $::env(TAPSET_INPUT_PINS)} {
  fail "$figure, not $::env(TAPSET_INPUT_PINS) pins"
}
if {$below > 0} {
  fail $figure
}
puts "PASS  tapset_hold  $figure"
