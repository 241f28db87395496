# ==============================================================================
# maggiore_tr.toml  Sign-off configuration of the Maggiore-TR hard macro
# ==============================================================================

include  = "signoff/maggiore_tr.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/flow/synth/maggiore_tr.v"
def   = "build/flow/maggiore_tr_final.def"
gds   = "build/flow/results/asap7/maggiore_tr/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/maggiore_tr_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/maggiore_tr_scan_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["model/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after the first placement"
