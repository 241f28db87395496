# ==============================================================================
# handoff_timing.tcl  Timing of the hand-off views alone
# ==============================================================================

set design $::env(DESIGN)
set label  $::env(TIMING_LABEL)
set sdc    $::env(TIMING_SDC)

# Only the views and the kit's Liberty are read. OpenROAD also needs the LEF
# views to link, which plain OpenSTA does not.
if {[info exists ::env(VIEW_LEFS)]} {
  foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $design
read_spef $::env(VIEW_SPEF)

# The flow's own SDC needs the built tree and the mode, as sign-off gives them.
# A hand-off SDC needs neither.
if {[info exists ::env(TIMING_FLOW_MODE)]} {
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $::env(TIMING_FLOW_MODE)
}
read_sdc $sdc

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

puts "\n== $label from [file tail $sdc]"
sta::with_output_to_variable setup_report { check_setup -verbose }
puts $setup_report
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

# Ports without a delay are named, since the resets have a bound instead.
# Unconstrained endpoints are counted, because in scan shift OpenSTA clocks
# nothing behind a clock gate whose test enable is held at 1.
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $setup_report -> unconstrained
set undelayed {}
set listing 0
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: There are \d+ (input|output) ports missing} $line]} {
    set listing 1
  } elseif {[regexp {^Warning} $line]} {
    set listing 0
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    lappend undelayed $name
  }
}
set others [regexp -all -line {^Warning: (?!There are \d+ (unconstrained endpoints|(input|output) ports missing)).*$} \
              $setup_report]

# Worst slack of the paths that start or end at a port, where the port
# budgets act
proc port_slack {side args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  expr {$worst eq "" ? "none" : [format %.1f $worst]}
}
set inputs [all_inputs -no_clocks]
set ports [format "inputs %s/%s ps, outputs %s/%s ps" \
             [port_slack max -from $inputs] [port_slack min -from $inputs] \
             [port_slack max -to [all_outputs]] [port_slack min -to [all_outputs]]]

puts [format "%s: setup %.1f ps, hold %.1f ps, setup TNS %.1f ps, port paths (setup/hold) %s, %d endpoints, %d unconstrained, %d other check_setup warnings, without port delay: %s" \
        $label [worst_slack -max] [worst_slack -min] [total_negative_slack -max] $ports [llength [sta::endpoints]] \
        $unconstrained $others [expr {[llength $undelayed] ? [join $undelayed " "] : "none"}]]
