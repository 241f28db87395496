# ==============================================================================
# maggiore_tr_func.sdc  Mission-mode constraints of maggiore_tr
# ==============================================================================
# Times in ps, capacitances in fF.

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set propagated 1
} else {
  set propagated 0
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The sample period is the speed grade's, 689.6 ps at 1450 and 666.6 ps at
# 1500. Every clk_sample budget below is a share of it.
if {![info exists ::env(SAMPLE_PERIOD)]} {
  error "SAMPLE_PERIOD, the speed grade's sample period in ps, is not set"
}
set sample_period $::env(SAMPLE_PERIOD)
set reg_period    4000.0

create_clock -name clk_sample -period $sample_period [get_ports clk_sample]
create_clock -name clk_reg    -period $reg_period    [get_ports clk_reg]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {$propagated} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% each way.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# clk_sample interfaces
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set sample_edge [at_mean_arrival clk_sample]

# ADC buses, 35%
set adc_inputs [get_ports {adc_a_data[*] adc_b_data[*]}]
set_input_delay {*}$sample_edge -max [expr {0.35 * $sample_period}] $adc_inputs
set_input_delay {*}$sample_edge -min 0.0                            $adc_inputs

# Formatter sideband, 50%
set fmt_inputs [get_ports {fmt_read_gate fmt_head[*] fmt_zone[*]}]
set_input_delay {*}$sample_edge -max [expr {0.50 * $sample_period}] $fmt_inputs
set_input_delay {*}$sample_edge -min 0.0                            $fmt_inputs

# Detector, 45%
set det_outputs [get_ports {det_data[*] det_valid[*]}]
set_output_delay {*}$sample_edge -max [expr {0.45 * $sample_period}] $det_outputs
set_output_delay {*}$sample_edge -min 0.0                            $det_outputs

# Scan and test, 50%
# scan_en and test_mode reach both domains but are timed on clk_sample alone.
# Their paths into clk_reg registers fall under the crossing bound below.
set scan_sample_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                   scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                                   scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$sample_edge -max [expr {0.50 * $sample_period}] $scan_sample_inputs
set_input_delay {*}$sample_edge -min 0.0                            $scan_sample_inputs

set scan_sample_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                                    scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$sample_edge -max [expr {0.50 * $sample_period}] $scan_sample_outputs
set_output_delay {*}$sample_edge -min 0.0                            $scan_sample_outputs

# ------------------------------------------------------------------------------
# clk_reg interfaces
# ------------------------------------------------------------------------------

set reg_edge [at_mean_arrival clk_reg]

# Register port, 50%
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_edge -max [expr {0.50 * $reg_period}] $reg_inputs
set_input_delay {*}$reg_edge -min 0.0                         $reg_inputs

set reg_outputs [get_ports {reg_ack reg_error reg_rdata[*]}]
set_output_delay {*}$reg_edge -max [expr {0.50 * $reg_period}] $reg_outputs
set_output_delay {*}$reg_edge -min 0.0                         $reg_outputs

# Scan chain 15, 50%
set_input_delay  {*}$reg_edge -max [expr {0.50 * $reg_period}] [get_ports {scan_in[15]}]
set_input_delay  {*}$reg_edge -min 0.0                         [get_ports {scan_in[15]}]
set_output_delay {*}$reg_edge -max [expr {0.50 * $reg_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$reg_edge -min 0.0                         [get_ports {scan_out[15]}]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# rst_sample_n is asserted asynchronously and released through reset_sync, so
# only its arrival at the synchronizer is bounded, to half a sample period.
set_max_delay [expr {0.50 * $sample_period}] -ignore_clock_latency -from [get_ports rst_sample_n]
# The release is resampled by two flops, so the pin has no hold requirement.
set_false_path -hold -from [get_ports rst_sample_n]

# rst_reg_n likewise, bounded to half a register period.
set_max_delay [expr {0.50 * $reg_period}] -ignore_clock_latency -from [get_ports rst_reg_n]
# Resampled by two flops, no hold requirement.
set_false_path -hold -from [get_ports rst_reg_n]

# ------------------------------------------------------------------------------
# Crossing between clk_reg and clk_sample
# ------------------------------------------------------------------------------

# Four-phase handshake: request and acknowledge pass sync_bit, and address and
# data are held for at least two receiving cycles while they are high. Every
# crossing path must still arrive within one sample period.
set_max_delay $sample_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_sample]
# Held data and synchronized levels have no hold requirement across the clocks.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_sample]

# Acknowledge, read data, and scan_en and test_mode into clk_reg registers
# (timed on clk_sample), bounded the same way.
set_max_delay $sample_period -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_reg]
# No hold requirement across the clocks.
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_reg]

# ------------------------------------------------------------------------------
# Test controls in mission mode
# ------------------------------------------------------------------------------

if {[info exists ::SIGNOFF_MODE]} {
  # The SoC's test controller holds scan_en and test_mode low in mission mode.
  # It changes scan_en only with the clocks at the 100 MHz shift rate, where
  # the scan_shift mode times it, and sets test_mode with the clocks stopped.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  # The layout flow leaves both ports free, so that the shift and scan-enable
  # paths get hold repair. Their setup at the mission period is no
  # requirement, for the reasons above.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}
