# ==============================================================================
# report_timing.tcl  Extracted slack of one corner and mode
# ==============================================================================

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_IN)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORT_SPEF)
read_spef $::env(REPORT_SPEF)

# Constraints as sign-off reads them, mode by mode
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(REPORT_MODE)
source $::env(REPORT_SDC)

puts "\n== $::env(REPORT_MODE) at $::env(REPORT_CORNER)"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew

# ------------------------------------------------------------------------------
# Worst paths and clock arrival
# ------------------------------------------------------------------------------

proc report_worst_paths {kind count} {
  puts "\n== worst $kind paths"
  set rows {}
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count $count -endpoint_path_count 1] {
    lappend rows [list [expr {[$path_end slack] * 1e12}] \
                    [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]]]
  }
  foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
    puts [format "path %-5s %10.1f ps  %s -> %s" $kind {*}$row]
  }
}

report_worst_paths max 5
report_worst_paths min 5

# Insertion delay of each clock over its register clock pins, in the
# library's time unit (ps)
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [get_pins -quiet -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  if {[llength $arrivals] == 0} {
    continue
  }
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  puts [format "clock %-10s pins %5d  insertion min %.1f mean %.1f max %.1f ps  spread %.1f ps" \
          [get_name $clock] [llength $arrivals] [lindex $arrivals 0] \
          [expr {$total / [llength $arrivals]}] [lindex $arrivals end] \
          [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
