# ==============================================================================
# checks.mk  Simulator and layout tool commands of the project checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Simulation: poppy, four states unless a run asks for two
# ------------------------------------------------------------------------------

SIM_RUN        = poppy sim --timescale 1ns/1ps --threads 1
SIM_GATE_FLAGS = -nospecify
SIM_TOP        = --top
SIM_INCLUDE    = -I

# The design under a testbench starts from a random state in two states, as
# the sign-off gate simulation does, so that unreset datapath registers do not
# hold the run in unknowns.
SIM_RANDOM_DUT = --two-state=random:1 --two-state-scope tb.dut

# Activity of tb.dut as SAIF, from a time in picoseconds to the end of the run
SIM_ACTIVITY = --activity $(1) --activity-scope tb.dut --activity-from $(2)

# ------------------------------------------------------------------------------
# Layout: laypnr, which alone reads the flow's databases
# ------------------------------------------------------------------------------

LAYOUT_RUN = /usr/local/bin/laypnr -no_init -threads 4 -exit
