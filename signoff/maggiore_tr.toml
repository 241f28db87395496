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

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_sample_n"]
to     = ["u_reset_sync_sample.first_stage", "u_reset_sync_sample.second_stage"]
modes  = ["func"]
reason = "asserted asynchronously at the pin and released through the two-flop reset synchronizer of clk_sample"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_reset_sync_reg.first_stage", "u_reset_sync_reg.second_stage"]
modes  = ["func"]
reason = "asserted asynchronously at the pin and released through the two-flop reset synchronizer of clk_reg"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.u_port.channel_request", "u_registers.u_sample.channel_ack"]
reason = "levels of the four-phase request channel, each taken by a two-flop sync_bit in the other domain"

[[crossing]]
scheme = "synchroniser"
from   = ["reset_sample"]
to     = ["u_registers.u_port.u_sync_reset.first_stage"]
reason = "level of the sample domain's reset, taken by the port's two-flop sync_bit so that it can answer at once with reg_error"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.u_port.channel_write", "u_registers.u_port.channel_address",
          "u_registers.u_port.channel_wdata"]
to     = ["u_registers.u_sample.command_write", "u_registers.u_sample.command_address",
          "u_registers.u_sample.command_wdata"]
reason = "held stable while the request is high and taken only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.u_sample.channel_rdata", "u_registers.u_sample.channel_error"]
to     = ["u_registers.u_port.reg_rdata", "u_registers.u_port.reg_error"]
reason = "held stable while the acknowledge is high and taken only after the synchronized acknowledge rises"

# ------------------------------------------------------------------------------
# Retimed registers
# ------------------------------------------------------------------------------

[[retimed]]
registers = ["u_aligner.u_filter.*", "u_aligner.slip_ahead", "u_aligner.slip_behind"]
reason    = "synthesis folds the fractional filter's coefficient registers into its product registers; the equivalence proof of the final layout netlist against the RTL passes (make equivalence)"
