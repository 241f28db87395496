# ==============================================================================
# eco1.common.toml  Sign-off settings of ECO 1 at every grade
# ==============================================================================

# Each grade's ECO configuration includes this file beside the grade's own
# settings. The ECO changes release 1.2's routed layout in place.

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The start is release 1.2's final DEF as make rebuilds it, which the
# base_layout check holds to run R81's. The ECO removes the fill under each
# new cell and fills the rest of the gap again (cells ECO1_FILL_*). The
# frozen comparison counts no fill cell, and fails on an except entry that
# matches no change, so fill needs no entry here.
[frozen]
start = "build/flow/maggiore_tr_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ------------------------------------------------------------------------------
# Own targets of the ECO
# ------------------------------------------------------------------------------

# No existing cell moves. The other bounds are twice the trial ECO's counts
# in this check (runs/eco1.rst, trial R84: 6 cells added, none removed, 10
# resized, 22 nets rerouted).
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 12

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 20

[[goal]]
figure = "nets_rerouted"
max    = 44

# ------------------------------------------------------------------------------
# Faults of the project checks
# ------------------------------------------------------------------------------

# One component of the start DEF moved by one site
[[fault]]
name    = "base_layout_moved_cell"
build   = "awk '!done && /^ *- .* \\+ PLACED \\( [0-9]+ [0-9]+ \\)/ { match($0, /\\( [0-9]+ /); x = substr($0, RSTART + 2, RLENGTH - 3); sub(/\\( [0-9]+ /, \"( \" (x + 54) \" \"); done = 1 } { print }' build/flow/maggiore_tr_final.def > build/flow/maggiore_tr_final.def.fault && mv build/flow/maggiore_tr_final.def.fault build/flow/maggiore_tr_final.def"
command = "make -f checks/checks.mk check-base-layout CHECK_BASE_DEF=build/flow/maggiore_tr_final.def CHECK_BASE_MD5=947718ffbb7b45e6e125b29326e4a5f4"
says    = "FAIL  base_layout  build/flow/maggiore_tr_final.def has MD5"
needs   = ["build/flow/maggiore_tr_final.def"]
