# ==============================================================================
# pins.tcl  Port placement on the L outline
# ==============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set unit  [$block getDbUnitsPerMicron]

set die_right [expr {[$die xMax] / double($unit)}]
set die_top   [expr {[$die yMax] / double($unit)}]
lassign $::env(NOTCH_AREA) notch_left notch_bottom notch_right notch_top

set pin_depth 0.400

# M4 and M5 share a track grid of 48 nm from 12 nm.
proc on_track {position} {
  expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}
}

# Spreads ports evenly from one point to another along an edge. Pins on a
# horizontal edge sit on M5 and point into the block from y, pins on a vertical
# edge sit on M4 and point into the block from x. A negative depth points the
# pin down or left.
proc place_along {ports edge line start end depth} {
  set pin_width 0.024
  set count [llength $ports]
  set step  [expr {$count > 1 ? ($end - $start) / double($count - 1) : 0.0}]
  set index 0
  foreach port $ports {
    set along [on_track [expr {$start + $index * $step}]]
    set across [expr {$line + $depth / 2.0}]
    if {$edge eq "horizontal"} {
      place_pin -pin_name $port -layer M5 -location [list $along $across] \
        -pin_size [list $pin_width [expr {abs($depth)}]]
    } else {
      place_pin -pin_name $port -layer M4 -location [list $across $along] \
        -pin_size [list [expr {abs($depth)}] $pin_width]
    }
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# ------------------------------------------------------------------------------
# Notch edges: ADC buses and the sample clock
# ------------------------------------------------------------------------------

# Reader A on the notch's top edge, reader B on its right edge, each bus
# centred on the middle of its edge at a 2 um pitch.
set adc_span 22.0
set middle [expr {($notch_left + $notch_right) / 2.0}]
place_along [bus adc_a_data 12] horizontal $notch_top \
  [expr {$middle - $adc_span / 2}] [expr {$middle + $adc_span / 2}] $pin_depth

set middle [expr {($notch_bottom + $notch_top) / 2.0}]
place_along [bus adc_b_data 12] vertical $notch_right \
  [expr {$middle - $adc_span / 2}] [expr {$middle + $adc_span / 2}] $pin_depth

# The sample clock enters at the inner corner, near the middle of the L.
place_along clk_sample horizontal $notch_top \
  [expr {$notch_right - 2.0}] [expr {$notch_right - 2.0}] $pin_depth

# ------------------------------------------------------------------------------
# East edge: detector and formatter sideband
# ------------------------------------------------------------------------------

# Both groups sit low on the body's east edge, beside the output stage and
# clear of the tap-set SRAM in the north-east corner.
set detector [concat [bus det_data 16] [bus det_valid 2]]
place_along $detector vertical $die_right \
  [expr {$notch_top + 6.0}] [expr {$notch_top + 23.0}] [expr {-$pin_depth}]

set sideband [concat fmt_read_gate [bus fmt_head 3] [bus fmt_zone 3]]
place_along $sideband vertical $die_right \
  [expr {$notch_top + 26.0}] [expr {$notch_top + 32.0}] [expr {-$pin_depth}]

# ------------------------------------------------------------------------------
# North edge: scan, resets, register clock and register port
# ------------------------------------------------------------------------------

set scan [concat [bus scan_in 16] [bus scan_out 16] scan_en test_mode]
place_along $scan horizontal $die_top \
  [expr {0.05 * $die_right}] [expr {0.40 * $die_right}] [expr {-$pin_depth}]

set register_port [concat rst_sample_n rst_reg_n clk_reg reg_req reg_write \
  [bus reg_addr 12] [bus reg_wdata 32] reg_ack reg_error [bus reg_rdata 32]]
place_along $register_port horizontal $die_top \
  [expr {0.45 * $die_right}] [expr {0.75 * $die_right}] [expr {-$pin_depth}]
