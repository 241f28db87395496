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
