# ==============================================================================
# equivalence_netlist.tcl  Layout netlist written for the equivalence check
# ==============================================================================

# A netlist given as NETLIST_IN is taken as it stands, with only its scan
# outputs removed below. Otherwise the netlist is written from LAYOUT_IN.
if {[info exists ::env(NETLIST_IN)] && $::env(NETLIST_IN) ne ""} {
  file copy -force $::env(NETLIST_IN) $::env(NETLIST_OUT)
} else {

read_db $::env(LAYOUT_IN)

# ------------------------------------------------------------------------------
# Physical-only cells
# ------------------------------------------------------------------------------

# Taps, fill and decaps have no signal pin and no function, so they are left
# out rather than given to the checker as boxes.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_cells [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_cells $::env(NETLIST_OUT)
}

# ------------------------------------------------------------------------------
# Copy without the scan outputs
# ------------------------------------------------------------------------------

# The reference has no scan outputs, so each one becomes an inner wire of the
# copy and keeps the chain's last flop loaded as in the layout.
set channel [open $::env(NETLIST_OUT)]
set text [read $channel]
close $channel

if {![regexp -indices {module\s+\S+\s*\(([^;]*)\);} $text -> header]} {
  error "no module header in $::env(NETLIST_OUT)"
}
lassign $header first last
set ports [lmap port [split [string range $text $first $last] ,] {string trim $port}]

foreach removed $::env(REMOVED_PORTS) {
  if {$removed ni $ports} {
    error "port $removed is not in $::env(NETLIST_OUT)"
  }
  set ports [lsearch -all -inline -exact -not $ports $removed]
}
set text [string replace $text $first $last "\n    [join $ports ",\n    "]"]

foreach removed $::env(REMOVED_PORTS) {
  set declaration [format {^(\s*)output(\s+\[[^]]+\])?\s+%s;} $removed]
  if {![regsub -line $declaration $text "\\1wire\\2 $removed;" text]} {
    error "no output declaration of $removed in $::env(NETLIST_OUT)"
  }
}

set channel [open $::env(NETLIST_COMPARED) w]
puts -nonewline $channel $text
close $channel
