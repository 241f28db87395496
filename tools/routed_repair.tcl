# ==============================================================================
# routed_repair.tcl  Timing repair on the routed database
# ==============================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(LAYOUT_IN)

# The port budgets count from the mean register clock arrival of the routed
# tree, so the constraints are read afresh here rather than as written at
# global route. The arrival written then left input ports 15 to 20 ps short
# of hold once the tree was routed.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(RCX_RULES)
set_dont_use $::env(DONT_USE_CELLS)

# The flow repairs hold on estimated wires. Extracted wires moved some clock
# arrivals by a few ps, and the repair here closes what that leaves, with
# new cells routed in place.
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -setup_margin 0 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

report_worst_slack -max
report_worst_slack -min
write_db $::env(LAYOUT_OUT)
