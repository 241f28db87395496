# ==============================================================================
# views.tcl  Liberty model and SPEF of one corner
# ==============================================================================

set views  $::env(VIEWS)
set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_IN)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# ------------------------------------------------------------------------------
# Mission-mode constraints on the built tree
# ------------------------------------------------------------------------------

# The model is timed as sign-off times the mission mode, with the test
# controls held low.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
source $::env(VIEW_SDC)

report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
