# ==============================================================================
# maggiore_tr_1500.toml  Sign-off configuration of maggiore_tr, grade 1500
# ==============================================================================

# The design and every setting but the limits, the design description, the
# layout's files and the mission mode's sample period are those of
# signoff/maggiore_tr.common.toml, which each grade's configuration includes.
include = ["signoff/maggiore_tr_1500.limits.toml", "signoff/maggiore_tr.common.toml"]
design  = "design_1500.json"

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The layout, its synthesized netlist and its project checks
[vars]
variant = "base"
results = "build/flow/results/asap7/maggiore_tr/base"
synth   = "build/flow/synth/maggiore_tr.v"
def     = "build/flow/maggiore_tr_final.def"
checks  = "build/checks"
sources = "true"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The mission-mode constraints take the grade's sample period in ps.
[[mode]]
name = "func"
sdc  = ["constraints/maggiore_tr_func.sdc"]
vars = { SAMPLE_PERIOD = "666.6" }

[[mode]]
name = "scan_shift"
sdc  = ["constraints/maggiore_tr_scan_shift.sdc"]

# ------------------------------------------------------------------------------
# Own goals of release 1.4
# ------------------------------------------------------------------------------

# Power recovery: full-load power at most 95.5 mW, with no setup margin
# given away (10 ps or more) and hold at FF kept at 5 ps or more.
[[goal]]
figure = "power_mw"
max    = 95.5

[[goal]]
figure = "setup_slack_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_ns"
min    = 0.005
