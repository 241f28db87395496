# ==============================================================================
# power_report.tcl  Standard-cell power of one workload
# ==============================================================================

package require json

set workload $::env(POWER_WORKLOAD)
set netlist  $::env(POWER_NETLIST)
set activity $::env(POWER_ACTIVITY)
set scope    [split $::env(POWER_SCOPE) /]
set spef     $::env(POWER_SPEF)
set result   $::env(POWER_RESULT)
set corner   $::env(POWER_CORNER)

proc fail {message} {
  global workload
  puts "FAIL  power_ratios  $workload: $message"
  exit 1
}

# OpenROAD links the netlist against the LEF views, OpenSTA against Liberty.
set lefs [expr {[info exists ::env(POWER_LEFS)] ? $::env(POWER_LEFS) : ""}]
foreach path [concat $lefs $::env(POWER_LIBS) [list $netlist $activity $::env(POWER_SDC)]] {
  if {![file exists $path]} {
    fail "$path missing"
  }
}
if {$spef ne "" && ![file exists $spef]} {
  fail "parasitics $spef missing"
}

# ------------------------------------------------------------------------------
# Design at the power corner
# ------------------------------------------------------------------------------

foreach lef $lefs {
  read_lef $lef
}
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_verilog $netlist
link_design $::env(POWER_TOP)

set ::clock_tree_built [expr {$spef ne ""}]
read_sdc $::env(POWER_SDC)
if {$spef ne ""} {
  read_spef $spef
}

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

# The simulator records each net once, at the level of the design, and not
# the pins of the cells. Each net's toggle rate and duty are therefore given
# to every pin on it.
set file [open $activity]
set duration 0
set unit_seconds 0
set stack {}
set nets_seen 0
set nets_found 0
set missing {}
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\(DURATION\s+([0-9.eE+]+)\)} $line -> duration]} {
    continue
  }
  if {[regexp {^\(TIMESCALE\s+([0-9]+)\s*(s|ms|us|ns|ps|fs)\)} $line -> multiple unit]} {
    set unit_seconds [expr {$multiple * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
    continue
  }
  if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
    lappend stack [string map {\\ ""} $name]
    continue
  }
  if {$line eq "(NET"} {
    lappend stack NET
    continue
  }
  if {$line eq ")"} {
    set stack [lrange $stack 0 end-1]
    continue
  }
  if {$stack ne [concat $scope NET]} {
    continue
  }
  if {![regexp {^\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)\s+\(TX\s+(\d+)\)\s+\(TC\s+(\d+)\)} $line -> name t0 t1 tx tc]} {
    fail "activity line not understood: $line"
  }
  incr nets_seen
  if {$duration <= 0 || $unit_seconds <= 0} {
    fail "activity file has no DURATION or TIMESCALE before its nets"
  }
  set name [string map {\\ ""} $name]
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $net] > 1} {
    fail "activity net $name matches [llength $net] nets"
  }
  if {$net eq ""} {
    lappend missing $name
    continue
  }
  incr nets_found
  set density [expr {$tc / ($duration * $unit_seconds)}]
  set known [expr {$t0 + $t1}]
  set duty [expr {$known > 0 ? double($t1) / $known : 0.5}]
  foreach pin [get_pins -quiet -of_objects $net] {
    sta::set_power_pin_activity $pin $density $duty
  }
  foreach port [get_ports -quiet -of_objects $net] {
    sta::set_power_pin_activity [sta::get_port_pin $port] $density $duty
  }
}
close $file

# Every net of the netlist must have its activity, or the figure rests on
# guesses: a name mismatch would otherwise pass unnoticed.
set nets_total [llength [get_nets *]]
set coverage [expr {$nets_total > 0 ? 100.0 * $nets_found / $nets_total : 0.0}]
puts [format "  activity  %d of %d nets annotated (%.1f%%), %d recorded nets not in the netlist, %.0f ns" \
        $nets_found $nets_total $coverage [llength $missing] [expr {$duration * $unit_seconds * 1e9}]]
foreach name [lrange $missing 0 9] {
  puts "  not in the netlist: $name"
}
if {$coverage < 95.0} {
  fail [format "activity found for %.1f%% of the nets only" $coverage]
}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

set json_file [file rootname $result].json
report_power -format json -digits 6 > $json_file
report_power -digits 4
set file [open $json_file]
set groups [json::json2dict [read $file]]
close $file

proc group_total {groups name} {
  foreach key [dict keys $groups] {
    if {[string equal -nocase $key $name]} {
      return [dict get $groups $key total]
    }
  }
  fail "no $name group in the power report"
}
set total  [group_total $groups Total]
set macro  [group_total $groups Macro]
set pad    [group_total $groups Pad]
set cells  [expr {$total - $macro - $pad}]
set clock  [group_total $groups Clock]
set sequential    [group_total $groups Sequential]
set combinational [group_total $groups Combinational]

set file [open $result w]
puts $file [format "workload %s stdcell_mw %.4f macro_mw %.4f total_mw %.4f window_ns %.1f nets %.1f parasitics %s corner %s netlist %s clock_mw %.4f sequential_mw %.4f combinational_mw %.4f" \
              $workload [expr {$cells * 1e3}] [expr {$macro * 1e3}] [expr {$total * 1e3}] \
              [expr {$duration * $unit_seconds * 1e9}] $coverage [expr {$spef eq "" ? "none" : [file tail $spef]}] \
              $corner [file tail $netlist] [expr {$clock * 1e3}] [expr {$sequential * 1e3}] [expr {$combinational * 1e3}]]
close $file
puts [format "power_%s: standard cells %.3f mW, macros %.3f mW, total %.3f mW" \
        $workload [expr {$cells * 1e3}] [expr {$macro * 1e3}] [expr {$total * 1e3}]]
