# ==============================================================================
# config.mk  Layout settings of maggiore_tr, by stage
# ==============================================================================

FLOW_SETTINGS := $(dir $(abspath $(DESIGN_CONFIG)))
PROJECT_ROOT  := $(abspath $(FLOW_SETTINGS)/..)

export DESIGN_NAME     = maggiore_tr
export DESIGN_NICKNAME = maggiore_tr
export PLATFORM        = asap7

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

# LVT first, so that flops, clock buffers, taps and ties are LVT.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC

SRAM_NAMES = fakeram7_128x64 fakeregfile_64x64 fakeram7_64x256
SRAM_LEFS  = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
SRAM_LIBS  = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# The SRAMs have a typical view only, so it serves both corners.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# DFFHQx4 has no scan twin. Repair buffers and inverters stay LVT, and repair
# swaps no threshold, to keep SLVT under 32% of the cells. The platform assigns
# this list after the design settings, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* \
                                 BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL CKINV*_ASAP7_75t_SL
export SKIP_VT_SWAP = 1

# The register-file macro has no layout of its own.
export GDS_ALLOW_EMPTY = fake.*

# ------------------------------------------------------------------------------
# Netlist and constraints
# ------------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/$(DESIGN_NAME).v
export SDC_FILE            = $(PROJECT_ROOT)/constraints/maggiore_tr_func.sdc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Bounding box and notch for 62% utilization over the L, counting scan flops
# at their own area. The core is inset by four rows for the rails and end caps.
export DIE_AREA   = 0 0 154.44 154.44
export CORE_AREA  = 1.08 1.08 153.36 153.36
export NOTCH_AREA = 0 0 69.12 69.12

# Side in um of the cell-free squares at the notch's inner corner, in the
# body and at the end of each arm. The unit clock gates are set beyond them.
export INNER_CORNER_KEEPOUT = 5.4

# Height and length in um of the band without rows along the notch's top
# edge, west of the corner square (flow/floorplan.tcl).
export INNER_CORNER_BAND = 2.16 21.6

export FOOTPRINT_TCL      = $(FLOW_SETTINGS)/pins.tcl
export PRE_FLOORPLAN_TCL  = $(FLOW_SETTINGS)/floorplan_setup.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SETTINGS)/floorplan.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ------------------------------------------------------------------------------
# Macros, taps and power grid
# ------------------------------------------------------------------------------

export MACRO_PLACEMENT_TCL = $(FLOW_SETTINGS)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 4
export MACRO_ROWS_HALO_Y   = 2

# Height in um of the bands without rows above and below each elastic buffer
# (flow/macros.tcl).
export BUFFER_CHANNEL = 4.0

export PDN_TCL = $(FLOW_SETTINGS)/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# At 0.68 the timing-driven placer split one equalizer half between the west
# arm and the body, and its adder trees missed by 128 ps. At 0.60 both halves
# stay in the south arm and the body.
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The placer makes room for wires from 85% of the routing capacity on. Where
# the tap-set write words cross the control region, a target of 90% left a
# track of overflow on a few edges after repair, and all of the capacity left
# one on many edges.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.85

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SETTINGS)/scan_stitch.tcl

export SKIP_REPORT_METRICS = 1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Timing is repaired in the hook, once the SRAM clocks are back on the tree
# and the SDC has been read again against it.
export PRE_CTS_TCL            = $(FLOW_SETTINGS)/cts_setup.tcl
export POST_CTS_TCL           = $(FLOW_SETTINGS)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC               = $(SDC_FILE)

# Times in ps. Hold is repaired 10 ps beyond zero at both corners, for the
# difference between the flow's parasitics and sign-off's extraction.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT    = 100

# The unit gates at the root are swapped to this cell before the tree is
# built.
export UNIT_GATE_CELL = ICGx4_ASAP7_75t_L

# SRAM clock pins go on the register tree at this many ps before the mean
# register arrival at the fast corner.
export SRAM_CLOCK_LEAD = 40

# Registers on port paths more than this many ps late at the slow corner
# are moved up the tree towards the mean arrival.
export PORT_CLOCK_BOUND = 10

# Lane gates whose registers come more than this many ps after the median
# of their unit's lanes at the slow corner are fed from higher in the tree.
export LANE_CLOCK_BOUND = 15

# The equalizer history's clock gates are fed from higher in the tree, aimed
# this many ps ahead of the tree's own arrival at the slow corner.
export HISTORY_CLOCK_LEAD = 12

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SETTINGS)/global_route.tcl
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_SETTINGS)/final_report.tcl
