# ==============================================================================
# maggiore_tr_eco1.limits.toml  Sign-off limits of ECO 1, 1450 MHz grade
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 92000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_128x64 = 2.0, fakeregfile_64x64 = 2.0, fakeram7_64x256 = 2.0 }

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_sample"]
modes          = ["func"]
period_ns      = 0.6896
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["clk_reg"]
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["clk_sample", "clk_reg"]
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["adc_a_*", "adc_b_*"]
modes     = ["func"]
input_pct = [0, 35]

[[timing.port]]
name       = ["det_*"]
modes      = ["func"]
output_pct = [0, 45]

[[timing.port]]
name       = ["fmt_*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = ["reg_*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = ["scan_*", "test_mode"]
modes      = ["func", "scan_shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = ["*"]
modes      = ["scan_shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# drivers and loads
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_out_samples_per_cycle"
min    = 1.96

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Fixed at RTL freeze: 154.44 um box with a 69.12 um notch, 62% utilization
[[goal]]
figure = "die_area_um2"
max    = 23852
