# ==============================================================================
# maggiore_tr.common.toml  Sign-off settings common to every speed grade
# ==============================================================================

# Each grade's configuration includes this file beside its own locked limits,
# and adds only its design description and the sample period of its
# mission mode. Everything else that signs off the design stands here once,
# so that the grades cannot drift apart.

# Patience multiplies the tools' time-outs. It was raised from 3 to 6 for the
# mutant analysis, whose limit turned out not to follow it: that analysis ran
# with 15 s of CPU time at both values (logs of S22 at 3, CI pre-test at 6).
# It is kept at 6, which only lengthens time-outs.
patience = 6

# The layout and the netlists are named by each configuration's [vars]:
# the flow's results, the synthesized netlist, the final DEF, the project
# checks' build folder and their layout variant, and the command that makes
# the sources that a fault patch has changed.
[files]
synth = "$synth"
def   = "$def"
gds   = "$results/6_final.gds"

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
# Power window
# ------------------------------------------------------------------------------

# Power is averaged over the workload run's full-load window, which the run
# prints, so that start-up, loading and the drain do not dilute it.
[power]
from_ns = "full_load_from_ns"
to_ns   = "full_load_to_ns"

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
modes  = ["func", "scan_shift"]
reason = "asserted asynchronously at the pin and released through the two-flop reset synchronizer of clk_sample"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_reset_sync_reg.first_stage", "u_reset_sync_reg.second_stage"]
modes  = ["func", "scan_shift"]
reason = "asserted asynchronously at the pin and released through the two-flop reset synchronizer of clk_reg"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.u_port.channel_request", "u_registers.u_sample.channel_ack",
          "u_registers.u_sample.channel_busy"]
reason = "levels of the four-phase request channel and the sample side's busy level, each taken by a two-flop sync_bit in the other domain"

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

# ------------------------------------------------------------------------------
# Faults of the project checks
# ------------------------------------------------------------------------------

# Each check runs from the checks' makefile alone, or from the top makefile
# with its DEFs taken as they stand, so that a copy of the build never
# rebuilds the layout. The planted file is named with -o, because the checks'
# makefile goes by dates and would otherwise write it again from the layout. The files that each one reads are listed under needs.

[[fault]]
name    = "vt_mix_slvt_swap"
build   = "tclsh tests/faults/vt_mix_slvt_swap.tcl $checks/layout/6_final.def $checks/layout/6_final.fault.def && mv $checks/layout/6_final.fault.def $checks/layout/6_final.def"
command = "make -f checks/checks.mk LAYOUT_VARIANT=$variant -o $checks/layout/6_final.def check-vt-mix"
says    = "FAIL  vt_mix  SLVT"
needs   = ["$checks/layout/6_final.def", "$checks/layout/6_final.odb",
           "$results/6_final.odb"]

[[fault]]
name    = "gating_bypass"
build   = "tclsh tests/faults/gating_bypass.tcl $synth $synth.fault && mv $synth.fault $synth"
command = "make -f checks/checks.mk LAYOUT_VARIANT=$variant -o $synth check-gating"
says    = "FAIL  gating_share  0.0% of"
needs   = ["$synth", "$checks/layout/6_final.v", "$checks/layout/6_final.odb",
           "$results/6_final.odb"]

# The idle run's power is computed again here, which takes three minutes.
[[fault]]
name    = "power_idle_activity"
build   = "sh tests/faults/power_idle_activity.sh $checks/power/1500/6_final"
command = "make -f checks/checks.mk LAYOUT_VARIANT=$variant -o $checks/power/1500/6_final/idle.saif check-power"
says    = "FAIL  power_ratios  idle 100.0%"
release = true
needs   = ["$checks/power/1500/6_final/workload.saif", "$checks/power/1500/6_final/idle.saif",
           "$checks/power/1500/6_final/reader_a.saif", "$checks/power/1500/6_final/reader_b.saif",
           "$checks/layout/6_final.v", "$checks/layout/6_final.spef", "$checks/layout/6_final.odb",
           "$results/6_final.odb"]

[[fault]]
name    = "loop_latency_kick_stages"
patch   = "tests/faults/loop_latency_kick_stages.patch"
build   = "$sources"
command = "make -f checks/checks.mk LAYOUT_VARIANT=$variant check-loop-latency"
says    = "FAIL  loop_latency  9 cycles"

[[fault]]
name    = "reset_known_error_flag"
patch   = "tests/faults/reset_known_error_flag.patch"
build   = "$sources"
command = "make -f checks/checks.mk LAYOUT_VARIANT=$variant check-reset-known"
says    = "unknown values of det_valid, reg_ack, reg_error, scan_out in 1386 samples, in RTL"
needs   = ["$synth"]

[[fault]]
name    = "scan_cut_chain"
build   = "make -f checks/checks.mk LAYOUT_VARIANT=$variant $checks/faults/scan_shift/6_final.v && cp $checks/faults/scan_shift/6_final.v $checks/layout/6_final.v"
command = "make -f checks/checks.mk LAYOUT_VARIANT=$variant -o $checks/layout/6_final.v check-scan-shift"
says    = "FAIL  scan_shift  1 of 16 chains differ from the stitch"
needs   = ["$checks/layout/6_final.v", "$checks/layout/6_final.odb",
           "$results/6_final.odb"]

[[fault]]
name    = "pin_layer_swap"
build   = "tclsh tests/faults/pin_layer_swap.tcl build/flow/maggiore_tr_placed.def"
command = "make checks LAYOUT_VARIANT=$variant -o build/flow/maggiore_tr_floorplan.def -o build/flow/maggiore_tr_placed.def"
says    = "FAIL  pin_sides  wrong: {adc_a_data[0]:notch_top:M4}"
needs   = ["build/flow/maggiore_tr_floorplan.def", "build/flow/maggiore_tr_placed.def"]
