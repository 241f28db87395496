# ==============================================================================
# floorplan_setup.tcl  Cell and sizing restrictions before floorplan repair
# ==============================================================================

# The floorplan's timing repair runs before any stage sets the restricted
# cells, and would otherwise bring in the kit's thin cells.
set_dont_use $::env(DONT_USE_CELLS)

# Sizing keeps each cell's threshold, so that repairs do not move the SLVT
# share that synthesis chose. The setting is stored in the database and holds
# for every later stage.
set_opt_config -keep_sizing_vt 1
