# ==============================================================================
# maggiore_tr_eco1.toml  Sign-off configuration of ECO 1 on release 1.2, grade 1450
# ==============================================================================

# Written by make grade-files from signoff/maggiore_tr.toml and checked in CI: edit
# that file, or checks/eco_files.tcl, and write this one again.

# The design and every setting but the limits, the design description, the
# layout's files and the mission mode's sample period are those of
# signoff/maggiore_tr.common.toml, which each grade's configuration includes.
include = ["signoff/maggiore_tr_eco1.limits.toml", "signoff/maggiore_tr.common.toml", "signoff/eco1.common.toml"]
design  = "design_eco1.json"

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# ECO 1's layout on release 1.2, its reference netlist from the patched RTL and its project checks
[vars]
variant = "eco1"
results = "build/flow/results/asap7/maggiore_tr/eco1"
synth   = "build/eco1/synth/maggiore_tr.v"
def     = "build/flow/maggiore_tr_eco1_final.def"
checks  = "build/checks_eco1"
sources = "make eco-sources"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The mission-mode constraints take the grade's sample period in ps.
[[mode]]
name = "func"
sdc  = ["constraints/maggiore_tr_func.sdc"]
vars = { SAMPLE_PERIOD = "689.6" }

[[mode]]
name = "scan_shift"
sdc  = ["constraints/maggiore_tr_scan_shift.sdc"]
