# ==============================================================================
# gating_share.tcl  Share of flops clocked through a clock gate
# ==============================================================================

set netlist $::env(CHECK_NETLIST)
set top     $::env(CHECK_TOP)
set limit   $::env(CHECK_GATED_MIN_PCT)

proc fail {message} {
  puts "FAIL  gating_share  $message"
  exit 1
}

if {![file exists $netlist]} {
  fail "netlist $netlist missing"
}

# ------------------------------------------------------------------------------
# Libraries and netlist
# ------------------------------------------------------------------------------

# OpenSTA keeps no flag for integrated clock gates, so they are taken from the
# clock_gating_integrated_cell attribute of the Liberty files themselves.
set gate_cells {}
foreach library $::env(CHECK_LIBS) {
  if {![file exists $library]} {
    fail "library $library missing"
  }
  read_liberty $library
  if {[string match *.gz $library]} {
    set file [open "|gzip -dc $library"]
  } else {
    set file [open $library]
  }
  set cell ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([\w]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:} $line] && $cell ne ""} {
      dict set gate_cells $cell 1
    }
  }
  close $file
}
if {[dict size $gate_cells] == 0} {
  fail "no integrated clock gate cell in the libraries"
}

read_verilog $netlist
link_design $top

# ------------------------------------------------------------------------------
# Trace each flop's clock back to a gate or a port
# ------------------------------------------------------------------------------

# Returns the clock gate instance that drives a net through buffers and
# inverters, or an empty string when the trace ends at a port or other logic.
set net_gate [dict create]
proc gate_of_net {net} {
  global net_gate gate_cells
  set name [get_full_name $net]
  if {[dict exists $net_gate $name]} {
    return [dict get $net_gate $name]
  }
  set result ""
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 1} {
    set cell   [get_cells -of_objects $drivers]
    set master [get_lib_cells -of_objects $cell]
    set master_name [get_name $master]
    if {[dict exists $gate_cells $master_name]} {
      set result [get_full_name $cell]
    } elseif {[get_property $master is_buffer] || [get_property $master is_inverter]} {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set result [gate_of_net [get_nets -of_objects $input]]
    }
  }
  dict set net_gate $name $result
  return $result
}

set flops 0
set gated 0
set ungated {}
foreach cell [all_registers -edge_triggered -cells] {
  if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
    continue
  }
  incr flops
  set clock_pins [get_pins -of_objects $cell -filter "is_register_clock"]
  if {[llength $clock_pins] != 1} {
    fail "[get_full_name $cell] has [llength $clock_pins] clock pins"
  }
  set net [get_nets -quiet -of_objects $clock_pins]
  if {$net ne "" && [gate_of_net $net] ne ""} {
    incr gated
  } else {
    lappend ungated [get_full_name $cell]
  }
}
if {$flops == 0} {
  fail "no flops found in $netlist"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

# Ungated flops are counted by the instance that holds them.
set units [dict create]
foreach name $ungated {
  set unit [join [lrange [split $name .] 0 end-1] .]
  if {$unit eq ""} {
    set unit "top level"
  }
  dict incr units $unit
}
foreach unit [lsort [dict keys $units]] {
  puts [format "  ungated  %-40s %5d" $unit [dict get $units $unit]]
}

set share [expr {100.0 * $gated / $flops}]
set figure [format "%.1f%% of %d flops behind clock gates (%d gated, limit %s%%) in %s" \
              $share $flops $gated $limit [file tail $netlist]]
if {$share >= $limit} {
  puts "PASS  gating_share  $figure"
} else {
  puts "FAIL  gating_share  $figure"
  exit 1
}
