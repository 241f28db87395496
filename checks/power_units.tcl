# ==============================================================================
# power_units.tcl  Power by unit, SRAM and clock subtree
# ==============================================================================

set netlist  $::env(POWER_NETLIST)
set activity $::env(POWER_ACTIVITY)
set scope    [split $::env(POWER_SCOPE) /]
set spef     $::env(POWER_SPEF)
set corner   $::env(POWER_CORNER)
set output   $::env(POWER_UNITS)
set workload [expr {[info exists ::env(POWER_WORKLOAD)] ? $::env(POWER_WORKLOAD) : [file rootname [file tail $activity]]}]
set def      [expr {[info exists ::env(POWER_DEF)] ? $::env(POWER_DEF) : "[file rootname $netlist].def"}]

proc fail {message} {
  global workload
  puts "FAIL  power_units  $workload: $message"
  exit 1
}

# A report of an earlier run must not stand in for this one.
file delete -force $output

set lefs [expr {[info exists ::env(POWER_LEFS)] ? $::env(POWER_LEFS) : ""}]
foreach path [concat $lefs $::env(POWER_LIBS) [list $netlist $activity $::env(POWER_SDC)]] {
  if {![file exists $path]} {
    fail "$path missing"
  }
}
if {$spef eq "" || ![file exists $spef]} {
  fail "parasitics '$spef' missing"
}
if {![file exists $def]} {
  fail "layout $def missing, so the clock wire length cannot be measured"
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

set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
read_spef $spef

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

# Read as the power check reads it: each recorded net's toggle rate and duty
# go to every pin on the net.
set file [open $activity]
set duration 0
set unit_seconds 0
set stack {}
set nets_found 0
set missing 0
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
    incr missing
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

set nets_total [llength [get_nets *]]
set coverage [expr {$nets_total > 0 ? 100.0 * $nets_found / $nets_total : 0.0}]
puts [format "  activity  %d of %d nets annotated (%.1f%%), %d recorded nets not in the netlist, %.0f ns" \
        $nets_found $nets_total $coverage $missing [expr {$duration * $unit_seconds * 1e9}]]
if {$coverage < 95.0} {
  fail [format "activity found for %.1f%% of the nets only" $coverage]
}

# ------------------------------------------------------------------------------
# Units by name
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

# Unit keys and the labels of the report, in report order
set unit_labels {
  tr_a     u_tr_a
  tr_b     u_tr_b
  align_a  u_aligner.u_side_a
  align_b  u_aligner.u_side_b
  align    u_aligner.rest
  eq_a     u_equalizer.u_half_a
  eq_b     u_equalizer.u_half_b
  eq_out   u_equalizer.u_output
  control  u_control
  regs     u_registers
  other    other
}
set unit_prefixes {
  u_tr_a.                tr_a
  u_tr_b.                tr_b
  u_aligner.u_side_a.    align_a
  u_aligner.u_side_b.    align_b
  u_aligner.             align
  u_equalizer.u_half_a.  eq_a
  u_equalizer.u_half_b.  eq_b
  u_equalizer.u_output.  eq_out
  u_control.             control
  u_registers.           regs
  u_reset_sync_          other
  u_gate_                other
}
# The eight unit gates, each with the unit key of the registers that it clocks
set unit_gates {
  u_gate_tr_a.u_cell     tr_a
  u_gate_tr_b.u_cell     tr_b
  u_gate_align_a.u_cell  align_a
  u_gate_align_b.u_cell  align_b
  u_gate_align.u_cell    align
  u_gate_eq_a.u_cell     eq_a
  u_gate_eq_b.u_cell     eq_b
  u_gate_eq_out.u_cell   eq_out
}
set history_pattern {u_equalizer.u_half_?.u_history.g_gate*u_clock_gate.u_cell}

proc plain {name} {
  string map {\\ ""} $name
}

proc name_unit {name} {
  foreach {prefix key} $::unit_prefixes {
    if {[string first $prefix $name] == 0} {
      return $key
    }
  }
  return ""
}

proc tree_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return ""
  }
  if {[$inst findITerm GCLK] ne "NULL"} {
    return gate
  }
  if {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} [$master getName]]} {
    return buffer
  }
  return ""
}

proc output_net {inst} {
  set term [$inst getFirstOutput]
  if {$term eq "NULL"} {
    return NULL
  }
  $term getNet
}

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

# Walked down from each clock port through buffers, inverters and clock
# gates. Every other pin on a clock net is a sink.
set roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set term [$block findBTerm [get_name $source]]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      lappend roots [$term getNet]
    }
  }
}
if {![llength $roots]} {
  fail "no clock port found in the constraints"
}

# Each entry: net, depth of its driver, domain of the unit gate above
set queue {}
foreach net $roots {
  lappend queue [list $net 0 "" "port:[$net getName]"]
}
set tree_order {}
array set tree {}
array set sinks {}
array set children {}
set clock_nets {}
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net depth domain parent
  lappend clock_nets [list [$net getName] $parent]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set name [plain [$inst getName]]
    set kind [tree_kind $inst]
    set pin  [[$term getMTerm] getName]
    if {($kind eq "gate" && $pin eq "CLK") || ($kind eq "buffer" && [$term isInputSignal])} {
      if {[info exists tree($name)]} {
        fail "clock cell $name reached twice"
      }
      set below $domain
      if {[dict exists $unit_gates $name]} {
        set below [dict get $unit_gates $name]
      }
      set tree($name) [list $kind [[$inst getMaster] getName] [expr {$depth + 1}] $domain $parent]
      lappend tree_order $name
      lappend children($parent) $name
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend queue [list $next [expr {$depth + 1}] $below $name]
      }
    } else {
      lappend sinks($parent) [list $name $pin $depth $domain]
    }
  }
}
puts [format "  clock     %d tree cells, %d clock nets" [llength $tree_order] [llength $clock_nets]]

# ------------------------------------------------------------------------------
# Cells without a unit in their name
# ------------------------------------------------------------------------------

# The repair's buffers and rebuilt logic, the synthesized inverters at unit
# boundaries and the port buffers have top-level names. Each takes the unit
# that drives all its inputs, through other such cells, or failing that the
# unit of all its loads, and otherwise counts as glue.
array set timed {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[llength [get_lib_cells -quiet */[$master getName]]]} {
      set timed([$master getName]) 1
    }
  }
}

array set unit_of {}
set loose {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[info exists tree($name)] || ![info exists timed([[$inst getMaster] getName])]} continue
  set key [name_unit $name]
  if {$key ne ""} {
    set unit_of($name) $key
  } else {
    lappend loose $inst
  }
}
foreach inst $loose {
  set loose_names([plain [$inst getName]]) 1
}

proc reach {inst direction} {
  set units {}
  set seen [dict create [plain [$inst getName]] 1]
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    foreach term [$cell getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {$direction eq "up" ? ![$term isInputSignal] : ![$term isOutputSignal]} continue
      if {[llength [$net getBTerms]]} {
        dict set units other 1
      }
      foreach other [$net getITerms] {
        if {$direction eq "up" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
        set next [$other getInst]
        set name [plain [$next getName]]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {[info exists ::loose_names($name)]} {
          lappend queue $next
        } elseif {[info exists ::unit_of($name)]} {
          dict set units $::unit_of($name) 1
        } else {
          dict set units other 1
        }
      }
    }
  }
  dict keys $units
}

set attributed 0
set glue 0
foreach inst $loose {
  set name [plain [$inst getName]]
  set units [reach $inst up]
  if {[llength $units] != 1 || $units eq "other"} {
    set units [reach $inst down]
  }
  if {[llength $units] == 1} {
    set loose_unit($name) [lindex $units 0]
    incr attributed
  } else {
    set loose_unit($name) other
    incr glue
  }
}
foreach {name key} [array get loose_unit] {
  set unit_of($name) $key
}
puts [format "  glue      %d cells without a unit name, %d given a unit by connection, %d left as glue" \
        [llength $loose] $attributed $glue]

# ------------------------------------------------------------------------------
# Clock cells by subtree
# ------------------------------------------------------------------------------

# A sink below a unit gate belongs to that gate's unit, so the aligner's delay
# line, named in its common part, goes with the side whose gate clocks it.
proc sink_unit {sink} {
  lassign $sink name pin depth domain
  if {$domain ne ""} {
    return $domain
  }
  if {[info exists ::unit_of($name)]} {
    return $::unit_of($name)
  }
  return other
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [plain [$inst getName]]
  }
}
set macros [lsort $macros]

# Bottom-up: sink units, leaders (group gates and SRAM buffers) below, and
# whether any sink lies outside a leader's subtree
array set subtree_units {}
array set subtree_leaders {}
array set subtree_direct {}
foreach name [lreverse $tree_order] {
  lassign $tree($name) kind master depth domain parent
  set units {}
  set leaders {}
  set direct 0
  set macro ""
  if {[info exists sinks($name)]} {
    foreach sink $sinks($name) {
      dict set units [sink_unit $sink] 1
      set direct 1
      if {[lindex $sink 0] in $macros} {
        set macro [lindex $sink 0]
      }
    }
  }
  if {[info exists children($name)]} {
    foreach child $children($name) {
      foreach key $subtree_units($child) {
        dict set units $key 1
      }
      set child_kind [lindex $tree($child) 0]
      if {($child_kind eq "gate" && ![dict exists $unit_gates $child]) || [string match *_clock_buffer $child]} {
        lappend leaders $child
      } else {
        lappend leaders {*}$subtree_leaders($child)
        if {$subtree_direct($child)} {
          set direct 1
        }
      }
    }
  }
  set subtree_units($name)   [dict keys $units]
  set subtree_leaders($name) [lsort -unique $leaders]
  set subtree_direct($name)  $direct
  set sram_of($name)         $macro
}

# Parts: root, trunk (unit gate or root down to the group gates), gates
# (group gates and their subtrees), history (the equalizer history's gates
# and their subtrees) and sram (an SRAM's own buffer)
proc gate_part {name} {
  if {[string match $::history_pattern $name]} {
    return history
  }
  return gates
}

array set clock_class {}
foreach name $tree_order {
  lassign $tree($name) kind master depth domain parent
  set units $subtree_units($name)
  if {[dict exists $unit_gates $name]} {
    set clock_class($name) [list root unit_gates]
  } elseif {[string match *_clock_buffer $name] && $sram_of($name) ne ""} {
    set clock_class($name) [list [lindex $units 0] sram]
  } elseif {[llength $units] != 1} {
    set clock_class($name) [list root tree]
  } elseif {$kind eq "gate"} {
    set clock_class($name) [list $units [gate_part $name]]
  } elseif {[llength $subtree_leaders($name)] == 1 && !$subtree_direct($name)} {
    set leader [lindex $subtree_leaders($name) 0]
    if {[string match *_clock_buffer $leader]} {
      set clock_class($name) [list $units sram]
    } else {
      set clock_class($name) [list $units [gate_part $leader]]
    }
  } else {
    set clock_class($name) [list $units trunk]
  }
}

# ------------------------------------------------------------------------------
# Clock wire length from the routed layout
# ------------------------------------------------------------------------------

# The DEF is read as text, since the routed wires are in no database that
# this run holds. Each path of a net's routing is summed point to point.
# Cell origins of the clock cells and their sinks and the placement regions
# are taken from the same file.
array set wire_owner {}
foreach entry $clock_nets {
  lassign $entry net_name parent
  set wire_owner([plain $net_name]) $parent
}
array set placed {}
foreach name $tree_order {
  set placed($name) ""
}
foreach parent [array names sinks] {
  foreach sink $sinks($parent) {
    set placed([lindex $sink 0]) ""
  }
}
array set wire_length {}
set regions {}
set file [open $def]
set section ""
set current ""
set units_per_micron 1000.0
set routed_nets 0
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> value]} {
    set units_per_micron [expr {double($value)}]
    continue
  }
  if {[regexp {^(COMPONENTS|REGIONS|NETS) } $line -> section]} continue
  if {[string match "END *" $line]} {
    set section ""
    continue
  }
  switch -- $section {
    COMPONENTS {
      if {[regexp {^- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> name x y]} {
        set name [plain $name]
        if {[info exists placed($name)]} {
          set placed($name) [list [expr {$x / $units_per_micron}] [expr {$y / $units_per_micron}]]
        }
      }
      continue
    }
    REGIONS {
      if {[regexp {^- (\S+)} $line -> name]} {
        foreach {all x0 y0 x1 y1} [regexp -all -inline {\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line] {
          dict lappend regions $name [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / $units_per_micron}}]
        }
      }
      continue
    }
    NETS {}
    default {
      continue
    }
  }
  if {[string match "- *" $line]} {
    set name [plain [lindex [split $line] 1]]
    set current [expr {[info exists wire_owner($name)] ? $name : ""}]
    if {$current ne ""} {
      set wire_length($current) 0.0
      incr routed_nets
    }
  }
  if {$current eq ""} continue
  if {[regexp {^(?:\+\s*)?(?:ROUTED|NEW|FIXED|COVER)\s+\S+\s+(.*)$} $line -> path]} {
    regsub -all {RECT\s*\([^)]*\)} $path "" path
    set last ""
    foreach {all x y} [regexp -all -inline {\(\s*(\S+)\s+(\S+)[^)]*\)} $path] {
      if {$last ne ""} {
        lassign $last last_x last_y
        if {$x eq "*"} { set x $last_x }
        if {$y eq "*"} { set y $last_y }
        set wire_length($current) [expr {$wire_length($current) + abs($x - $last_x) + abs($y - $last_y)}]
      }
      set last [list $x $y]
    }
  }
  if {[string match "*;" $line]} {
    set current ""
  }
}
close $file
set unplaced [llength [lmap name [array names placed] {expr {$placed($name) eq "" ? $name : [continue]}}]]
if {$unplaced} {
  fail "$unplaced clock cells or sinks not placed in $def"
}
if {$routed_nets < [llength $clock_nets]} {
  fail "$routed_nets of [llength $clock_nets] clock nets found in $def"
}

# ------------------------------------------------------------------------------
# Power of every instance
# ------------------------------------------------------------------------------

set scene [sta::cmd_scene]
array set power {}
proc add_power {key values} {
  if {![info exists ::power($key)]} {
    set ::power($key) {0.0 0.0 0.0 0.0}
  }
  set sum {}
  foreach old $::power($key) new $values {
    lappend sum [expr {$old + $new}]
  }
  set ::power($key) $sum
}

set tree_found 0
set macros_found 0
foreach inst [sta::network_leaf_instances] {
  set name [plain [get_full_name $inst]]
  set values [lrange [sta::instance_power $inst $scene] 0 3]
  if {[info exists tree($name)]} {
    incr tree_found
    add_power [concat clock $clock_class($name)] $values
    if {[dict exists $unit_gates $name]} {
      set unit_gate_power([dict get $unit_gates $name]) [lindex $values 3]
    }
  } elseif {$name in $macros} {
    incr macros_found
    add_power [list sram $name] $values
  } elseif {[info exists unit_of($name)]} {
    add_power [list unit $unit_of($name)] $values
  } else {
    add_power [list unit other] $values
  }
}

if {$tree_found != [llength $tree_order] || $macros_found != [llength $macros]} {
  fail "power found for $tree_found of [llength $tree_order] clock cells and $macros_found of [llength $macros] SRAMs"
}

set design [sta::design_power $scene]
set total  [lindex $design 3]
set summed 0.0
foreach key [array names power] {
  set summed [expr {$summed + [lindex $power($key) 3]}]
}

# ------------------------------------------------------------------------------
# Subtree figures
# ------------------------------------------------------------------------------

# By unit key and part: cells by master, clock wire and the deepest sink
array set cells_by_master {}
array set wire_by_key {}
array set depth_by_unit {}
foreach name $tree_order {
  lassign $tree($name) kind master depth domain parent
  set key $clock_class($name)
  set size [expr {$kind eq "gate" ? "gate" : [regsub {_ASAP7_75t_\w+$} $master ""]}]
  dict incr cells_by_master($key) $size
}
foreach entry $clock_nets {
  lassign $entry net_name parent
  if {[string match port:* $parent]} {
    set units {}
    foreach child [expr {[info exists children($parent)] ? $children($parent) : {}}] {
      foreach key $subtree_units($child) {
        dict set units $key 1
      }
    }
    foreach sink [expr {[info exists sinks($parent)] ? $sinks($parent) : {}}] {
      dict set units [sink_unit $sink] 1
    }
    set key [expr {[dict size $units] == 1 ? [list [dict keys $units] trunk] : {root tree}}]
  } else {
    set key $clock_class($parent)
  }
  set length [expr {$wire_length([plain $net_name]) / $units_per_micron}]
  if {[dict exists $unit_gates $parent]} {
    set unit_gate_wire([dict get $unit_gates $parent]) $length
  }
  set wire_by_key($key) [expr {([info exists wire_by_key($key)] ? $wire_by_key($key) : 0.0) + $length}]
}
array set leaf_nets {}
array set reach_sum {}
array set reach_count {}
foreach parent [array names sinks] {
  set keys {}
  foreach sink $sinks($parent) {
    set key [sink_unit $sink]
    set depth [lindex $sink 2]
    if {![info exists depth_by_unit($key)] || $depth > $depth_by_unit($key)} {
      set depth_by_unit($key) $depth
    }
    if {[string match port:* $parent]} continue
    dict set keys $key 1
    lassign $placed($parent) x0 y0
    lassign $placed([lindex $sink 0]) x1 y1
    set reach_sum($key) [expr {([info exists reach_sum($key)] ? $reach_sum($key) : 0.0) + abs($x1 - $x0) + abs($y1 - $y0)}]
    incr reach_count($key)
  }
  foreach key [dict keys $keys] {
    incr leaf_nets($key)
  }
}

# Clock cells and sinks of each unit inside each placement region, by cell
# origin. A cell in the row just above a region has its origin on the
# region's top edge, so the edges are taken as half open.
array set in_region {}
proc inside {location boxes} {
  lassign $location x y
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}
dict for {region boxes} $regions {
  foreach name $tree_order {
    set key [lindex $clock_class($name) 0]
    if {[dict exists $unit_gates $name]} {
      set key [dict get $unit_gates $name]
    }
    dict incr in_region($region,$key) cells
    if {[inside $placed($name) $boxes]} {
      dict incr in_region($region,$key) cells_inside
    }
  }
  foreach parent [array names sinks] {
    foreach sink $sinks($parent) {
      set key [sink_unit $sink]
      dict incr in_region($region,$key) sinks
      if {[inside $placed([lindex $sink 0]) $boxes]} {
        dict incr in_region($region,$key) sinks_inside
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc mw {values} {
  lmap value $values {format %10.4f [expr {$value * 1e3}]}
}

proc cell_counts {key} {
  if {![info exists ::cells_by_master($key)]} {
    return [list 0 0 0 0 -]
  }
  set counts $::cells_by_master($key)
  set buffers 0
  set inverters 0
  set gates 0
  set sizes {}
  foreach master [lsort [dict keys $counts]] {
    set count [dict get $counts $master]
    switch -glob -- $master {
      gate    { incr gates $count }
      *INV*   { incr inverters $count }
      default { incr buffers $count }
    }
    if {$master ne "gate"} {
      lappend sizes "$master:$count"
    }
  }
  list [expr {$buffers + $inverters + $gates}] $buffers $inverters $gates [expr {[llength $sizes] ? [join $sizes ,] : "-"}]
}

set report [open $output w]
proc emit {line} {
  puts $::report $line
  puts $line
}

emit [format "# workload %s  activity %s  netlist %s  parasitics %s  layout %s  corner %s  window %.1f ns" \
        $workload [file tail $activity] [file tail $netlist] [file tail $spef] [file tail $def] $corner \
        [expr {$duration * $unit_seconds * 1e9}]]

emit ""
emit [format "# %-6s %-30s %10s %10s %10s %10s" Units Name Internal Switching Leakage Total]
foreach {key label} $unit_labels {
  set values [expr {[info exists power([list unit $key])] ? $power([list unit $key]) : {0 0 0 0}}]
  emit [format "unit     %-30s %s" $label [join [mw $values]]]
}

emit ""
emit [format "# %-6s %-30s %10s %10s %10s %10s" SRAM Instance Internal Switching Leakage Total]
foreach name $macros {
  set values [expr {[info exists power([list sram $name])] ? $power([list sram $name]) : {0 0 0 0}}]
  emit [format "sram     %-30s %s" $name [join [mw $values]]]
}

emit ""
emit [format "# %-6s %-20s %-10s %5s %4s %4s %4s %9s %10s %10s %10s %10s  %s" \
        Clock Subtree Part Cells Buf Inv Gate Wire_um Internal Switching Leakage Total Masters]
set clock_keys {{root unit_gates} {root tree}}
foreach {key label} $unit_labels {
  foreach part {trunk gates history sram} {
    if {[info exists power([list clock $key $part])] || [info exists wire_by_key([list $key $part])]} {
      lappend clock_keys [list $key $part]
    }
  }
}
foreach key $clock_keys {
  lassign $key unit part
  set label [expr {$unit eq "root" ? "root" : [dict get $unit_labels $unit]}]
  set values [expr {[info exists power([concat clock $key])] ? $power([concat clock $key]) : {0 0 0 0}}]
  set wire [expr {[info exists wire_by_key($key)] ? $wire_by_key($key) : 0.0}]
  lassign [cell_counts $key] cells buffers inverters gates sizes
  emit [format "clock    %-20s %-10s %5d %4d %4d %4d %9.1f %s  %s" $label $part $cells $buffers $inverters $gates \
          $wire [join [mw $values]] $sizes]
}

# Each reader's clock: its three unit gates and everything below them
emit ""
emit [format "# %-6s %-24s %5s %4s %4s %4s %5s %9s %5s %8s %10s  %s" Reader Subtree Cells Buf Inv Gate Depth Wire_um Leaf \
        Reach_um Total_mW Masters]
foreach {reader units} {A {tr_a align_a eq_a} B {tr_b align_b eq_b}} {
  set reader_power 0.0
  set reader_wire 0.0
  set reader_depth 0
  set reader_masters {}
  set reader_leaves 0
  set reader_reach_sum 0.0
  set reader_reach_count 0
  foreach key $units {
    set unit_power $unit_gate_power($key)
    set unit_wire $unit_gate_wire($key)
    set masters [dict create gate 1]
    foreach part {trunk gates history sram} {
      set full [list $key $part]
      if {[info exists power([concat clock $full])]} {
        set unit_power [expr {$unit_power + [lindex $power([concat clock $full]) 3]}]
      }
      if {[info exists wire_by_key($full)]} {
        set unit_wire [expr {$unit_wire + $wire_by_key($full)}]
      }
      if {[info exists cells_by_master($full)]} {
        dict for {master count} $cells_by_master($full) {
          dict incr masters $master $count
        }
      }
    }
    set cells_by_master([list reader $key]) $masters
    dict for {master count} $masters {
      dict incr reader_masters $master $count
    }
    lassign [cell_counts [list reader $key]] cells buffers inverters gates sizes
    set leaves [expr {[info exists leaf_nets($key)] ? $leaf_nets($key) : 0}]
    set reach [expr {[info exists reach_count($key)] ? $reach_sum($key) / $reach_count($key) : 0.0}]
    emit [format "reader   %-24s %5d %4d %4d %4d %5d %9.1f %5d %8.1f %10.4f  %s" "$reader [dict get $unit_labels $key]" \
            $cells $buffers $inverters $gates $depth_by_unit($key) $unit_wire $leaves $reach [expr {$unit_power * 1e3}] $sizes]
    set reader_leaves [expr {$reader_leaves + $leaves}]
    set reader_reach_sum [expr {$reader_reach_sum + ([info exists reach_count($key)] ? $reach_sum($key) : 0.0)}]
    set reader_reach_count [expr {$reader_reach_count + ([info exists reach_count($key)] ? $reach_count($key) : 0)}]
    set reader_power [expr {$reader_power + $unit_power}]
    set reader_wire  [expr {$reader_wire + $unit_wire}]
    set reader_depth [expr {max($reader_depth, $depth_by_unit($key))}]
  }
  set cells_by_master([list reader $reader]) $reader_masters
  lassign [cell_counts [list reader $reader]] cells buffers inverters gates sizes
  emit [format "reader   %-24s %5d %4d %4d %4d %5d %9.1f %5d %8.1f %10.4f  %s" "$reader total" \
          $cells $buffers $inverters $gates $reader_depth $reader_wire $reader_leaves \
          [expr {$reader_reach_count ? $reader_reach_sum / $reader_reach_count : 0.0}] [expr {$reader_power * 1e3}] $sizes]
}

emit ""
emit [format "# %-6s %-10s %-24s %12s %12s" Region Name Subtree Clock_cells Sinks]
dict for {region boxes} $regions {
  foreach {key label} $unit_labels {
    if {![info exists in_region($region,$key)]} continue
    set counts $in_region($region,$key)
    if {![dict exists $counts sinks_inside]} continue
    set cells_inside [expr {[dict exists $counts cells_inside] ? [dict get $counts cells_inside] : 0}]
    set cells [expr {[dict exists $counts cells] ? [dict get $counts cells] : 0}]
    emit [format "region   %-10s %-24s %5d of %4d %5d of %4d" $region $label $cells_inside $cells \
            [dict get $counts sinks_inside] [dict get $counts sinks]]
  }
}

# ------------------------------------------------------------------------------
# Reconciliation
# ------------------------------------------------------------------------------

emit ""
emit [format "total    %-30s %s" report_power [join [mw [lrange $design 0 3]]]]
set clock_power {0.0 0.0 0.0 0.0}
foreach key [array names power {clock *}] {
  set clock_power [lmap old $clock_power new $power($key) {expr {$old + $new}}]
}
emit [format "total    %-30s %s" clock_network [join [mw $clock_power]]]
emit [format "total    %-30s %10s %10s %10s %10.4f" rows "" "" "" [expr {$summed * 1e3}]]

set verdicts {}
set miss [expr {abs($summed - $total) * 1e3}]
if {$miss > 0.01} {
  lappend verdicts [format "rows sum to %.4f mW against report_power's %.4f mW" [expr {$summed * 1e3}] [expr {$total * 1e3}]]
}
if {[info exists ::env(POWER_REFERENCE)] && $::env(POWER_REFERENCE) ne ""} {
  set reference $::env(POWER_REFERENCE)
  if {![file exists $reference]} {
    lappend verdicts "power check result $reference missing"
  } else {
    set file [open $reference]
    set text [read $file]
    close $file
    if {![regexp {total_mw\s+([0-9.]+)} $text -> reference_mw]} {
      lappend verdicts "no total in $reference"
    } elseif {abs($reference_mw - $total * 1e3) > 0.01} {
      lappend verdicts [format "total %.4f mW against the power check's %.4f mW" [expr {$total * 1e3}] $reference_mw]
    }
  }
}
if {[llength $verdicts]} {
  emit "FAIL  power_units  $workload: [join $verdicts {, }]"
  close $report
  exit 1
}
emit [format "PASS  power_units  %s: %d rows sum to %.4f mW, report_power %.4f mW" \
        $workload [array size power] [expr {$summed * 1e3}] [expr {$total * 1e3}]]
close $report
