# ==============================================================================
# synth.tcl  Synthesis of maggiore_tr with gatesyn
# ==============================================================================

set output  [lindex $argv 0]
set top     $::env(DESIGN_NAME)
set threads $::env(NUM_CORES)
file mkdir $output

set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# LVT first, so that it sets the units and gives the flops and clock buffers.
# The SRAM views are in ns and pF and go last.
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}

read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEF_FILES) {
  read_lef $lef
}

# DFFHQx4 has no scan twin, and scan flops, latches and clock gates come only
# from the RTL or from the scan swap.
set_dont_use $::env(SYNTH_DONT_USE)

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# Registers keep their names, polarity and copies, so that the RTL check can
# pair them and the duplicated enable registers survive.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimised across the module borders, but every cell keeps the path
# of its unit, so that cells and area can be counted by unit and region.
set_keep_hierarchy -all -across

# ------------------------------------------------------------------------------
# Read and build
# ------------------------------------------------------------------------------

read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# The sample clock is built with 40 ps beyond its sign-off uncertainty, which
# the scan swap, the wires and the clock tree take later. At the sign-off
# figure alone the placed equalizer sums missed by 40 ps.
set_clock_uncertainty -setup 60 [get_clocks clk_sample]

synthesize -effort high -stages $output/stages

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------

report_results             > $output/results.rpt
report_cell_usage -flat    > $output/cells.rpt
report_design_area         > $output/area.rpt
report_checks -path_count 20 > $output/timing.rpt
report_estimate            > $output/estimate.rpt

write_netlist -flat -paths $output/$top.v
