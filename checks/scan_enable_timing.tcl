# ==============================================================================
# scan_enable_timing.tcl  Setup of scan_en in the shift mode
# ==============================================================================

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_IN)
read_spef $::env(REPORT_SPEF)

set ::clock_tree_built 1
set ::SIGNOFF_MODE scan_shift
source $::env(REPORT_SDC)

# ------------------------------------------------------------------------------
# SE pins behind the scan_en tree
# ------------------------------------------------------------------------------

# Names are compared without their escapes, which the database and the timer
# write differently.

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

set block [ord::get_db_block]
set scan_enable_pins {}
set flop_pins 0
set gate_pins 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets current]
  foreach pin [$current getITerms] {
    if {![$pin isInputSignal]} continue
    set cell [$pin getInst]
    if {[[$pin getMTerm] getName] eq "SE"} {
      dict set scan_enable_pins [string map {\\ ""} "[$cell getName]/SE"] 1
      if {[string match ICG* [[$cell getMaster] getName]]} { incr gate_pins } else { incr flop_pins }
    }
    if {[is_buffer $cell]} {
      foreach out [$cell getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Timed setup paths from scan_en
# ------------------------------------------------------------------------------

set timed {}
set worst ""
set count [expr {[dict size $scan_enable_pins] + 1000}]
foreach path_end [find_timing_paths -from [get_ports scan_en] -path_delay max \
                    -group_path_count $count -endpoint_path_count 1] {
  set pin [string map {\\ ""} [get_full_name [$path_end pin]]]
  set slack [expr {[$path_end slack] * 1e12}]
  if {![dict exists $timed $pin] || $slack < [dict get $timed $pin]} {
    dict set timed $pin $slack
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_pin $pin
  }
}

set untimed {}
dict for {pin unused} $scan_enable_pins {
  if {![dict exists $timed $pin]} { lappend untimed $pin }
}

puts "scan_en loads: $flop_pins scan flop SE pins, $gate_pins clock gate SE pins"
puts "timed setup endpoints from scan_en: [dict size $timed]"
if {$worst ne ""} {
  puts [format "worst setup slack from scan_en: %.1f ps at %s" $worst $worst_pin]
  report_checks -from [get_ports scan_en] -path_delay max -fields {slew cap fanout} -digits 1
}
foreach pin [lrange $untimed 0 9] {
  puts "  untimed: $pin"
}

set loads [dict size $scan_enable_pins]
if {$loads == 0} {
  puts "FAIL  scan_enable_timing  no SE pin found behind scan_en"
} elseif {[llength $untimed] > 0} {
  puts "FAIL  scan_enable_timing  [llength $untimed] of $loads SE pins have no timed setup path from scan_en"
} elseif {$worst < 0.0} {
  puts [format "FAIL  scan_enable_timing  worst setup slack %.1f ps at %s" $worst $worst_pin]
} else {
  puts [format "PASS  scan_enable_timing  %d SE pins timed from scan_en in scan_shift, worst setup slack %.1f ps" \
          $loads $worst]
}
