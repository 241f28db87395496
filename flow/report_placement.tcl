# ==============================================================================
# report_placement.tcl  Placed timing, Vt mix and cells by region
# ==============================================================================

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_IN)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set unit  [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set size  [expr {[$die xMax] / $unit}]
set notch [lindex $::env(NOTCH_AREA) 2]

# ------------------------------------------------------------------------------
# Timing at the slow corner
# ------------------------------------------------------------------------------

puts "\n== Worst setup paths, slow corner, placement parasitics"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 12 -format end
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1

# ------------------------------------------------------------------------------
# Cells by unit and region
# ------------------------------------------------------------------------------

set units {
  u_tr_a u_tr_b u_aligner u_equalizer.u_half_a u_equalizer.u_half_b
  u_equalizer u_control u_registers
}
set regions {west_arm south_arm body}

proc region_of {x y} {
  global notch
  if {$x < $notch} { return west_arm }
  if {$y < $notch} { return south_arm }
  return body
}

proc unit_of {name} {
  global units
  foreach unit $units {
    if {[string match "$unit.*" $name]} { return $unit }
  }
  return top
}

set table {}
set slvt 0
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} continue
  set box [$inst getBBox]
  set region [region_of [expr {([$box xMin] + [$box xMax]) / 2 / $unit}] \
                        [expr {([$box yMin] + [$box yMax]) / 2 / $unit}]]
  set key [list [unit_of [$inst getName]] $region]
  set area [expr {[$master getWidth] * [$master getHeight] / ($unit * $unit)}]
  dict update table $key entry {
    if {![info exists entry]} { set entry {0 0.0} }
    lassign $entry count total
    set entry [list [incr count] [expr {$total + $area}]]
  }
  if {[$master getType] ne "BLOCK"} {
    incr counted
    if {[string match *_ASAP7_75t_SL $master_name]} { incr slvt }
  }
}

puts "\n== Cells and area by unit and region (cells / um2, macros included)"
puts [format "%-22s %16s %16s %16s %16s" unit {*}$regions total]
foreach unit [concat $units top] {
  set line [format "%-22s" $unit]
  set unit_count 0
  set unit_area 0.0
  foreach region $regions {
    set entry [expr {[dict exists $table [list $unit $region]] ? [dict get $table [list $unit $region]] : {0 0.0}}]
    lassign $entry count area
    append line [format " %7d %8.0f" $count $area]
    incr unit_count $count
    set unit_area [expr {$unit_area + $area}]
  }
  append line [format " %7d %8.0f" $unit_count $unit_area]
  puts $line
}

set region_area [dict create \
  west_arm  [expr {$notch * ($size - $notch)}] \
  south_arm [expr {($size - $notch) * $notch}] \
  body      [expr {($size - $notch) * ($size - $notch)}]]
set line [format "%-22s" utilization]
foreach region $regions {
  set total 0.0
  dict for {key entry} $table {
    if {[lindex $key 1] eq $region} { set total [expr {$total + [lindex $entry 1]}] }
  }
  append line [format " %16s" [format "%.1f%%" [expr {100 * $total / [dict get $region_area $region]}]]]
}
puts $line

puts "\n== Threshold mix"
puts [format "SLVT cells %d of %d (%.1f%%)" $slvt $counted [expr {100.0 * $slvt / $counted}]]
