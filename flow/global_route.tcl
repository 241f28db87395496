# ==============================================================================
# global_route.tcl  Routing capacity of the horizontal layers
# ==============================================================================

# The tap-set words leave their SRAMs on M4 and cross the control region
# between them, where the M6 straps also take a third of the tracks. At the
# kit's reserve of 0.25 the global route overflowed there by one track on
# about 200 edges, all on M4 and M6, and the detailed router then routed the
# same region without a violation. These two layers keep a reserve of 0.15.
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
