# ==============================================================================
# handoff_sdc.tcl  Stand-alone SDC of one mode and corner
# ==============================================================================

set design  $::env(DESIGN)
set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)
set source  $::env(HANDOFF_SOURCE)
set output  $::env(HANDOFF_OUT)
set netlist $::env(VIEW_NETLIST)
set spef    $::env(VIEW_SPEF)

proc fail {message} {
  puts "FAIL  handoff_sdc  $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Views of this corner
# ------------------------------------------------------------------------------

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_spef $spef

# ------------------------------------------------------------------------------
# Flow SDC, resolved command by command
# ------------------------------------------------------------------------------

# The flow's SDC is run in a second interpreter in which every SDC command is
# unknown. Each one is caught with its source line, its arguments are turned
# into literals, and the literal line is run in this session and kept for the
# output. The sign-off helper is sourced here alone, so the mean clock arrival
# is measured at the point of the SDC where the flow measures it, and is
# added to the budget of each port delay that counts from it.
set recorded {}
set tokens   [dict create]
set means    [dict create]

proc literal {word} {
  global tokens
  if {[dict exists $tokens $word]} {
    return $word
  }
  if {[string is double -strict $word] && [regexp {[.eE]} $word]} {
    set word [format %.3f $word]
    set word [string trimright [string trimright $word 0] .]
    return [expr {$word in {"" "-"} ? 0 : $word}]
  }
  return [list $word]
}

proc render {words} {
  join [lmap word $words { literal $word }] " "
}

# Port delays from at_mean_arrival carry the marker +mean after the clock.
# Such a delay counts from the clock's arrival at a register, and here from
# the clock edge at the port, so the mean arrival is added to an input delay
# and taken off an output delay.
proc resolve_mean {words} {
  global means
  set at [lsearch -exact $words +mean]
  if {$at < 0} {
    return $words
  }
  set sign [dict get {set_input_delay 1 set_output_delay -1} [lindex $words 0]]
  set words [lreplace $words $at $at]
  set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
  set skip 0
  for {set i 1} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$skip} {
      set skip 0
    } elseif {$word in {-clock -reference_pin}} {
      set skip 1
    } elseif {[string is double -strict $word]} {
      return [lreplace $words $i $i [expr {$word + $sign * [dict get $means $clock]}]]
    } elseif {![string match -* $word]} {
      break
    }
  }
  fail "no delay value in [lindex $words 0] for the mean arrival of $clock"
}

proc sdc_command {frame command args} {
  global tokens recorded
  set words [concat [list $command] $args]
  if {[regexp {^(get|all)_} $command]} {
    set words [lmap word $words { expr {[dict exists $tokens $word] ? $word : [join $word " "]} }]
    set token "\[[render $words]\]"
    dict set tokens $token 1
    return $token
  }
  set line [render [resolve_mean $words]]
  if {[catch {uplevel #0 $line} message]} {
    fail "line [dict get $frame line] of the flow SDC, as '$line', does not read: $message"
  }
  lappend recorded [dict get $frame line] $line
  return ""
}

proc source_helper {file} {
  if {![string match */signoff/sdc.tcl $file]} {
    fail "the flow SDC sources $file, which is not followed"
  }
  uplevel #0 [list source $file]
}

proc mean_arrival {clock} {
  global means
  if {![dict exists $means $clock]} {
    dict set means $clock [mean_clock_arrival $clock]
  }
  return [dict get $means $clock]
}

set ::clock_tree_built 1
set reader [interp create]
interp alias $reader sdc_command   {} sdc_command
interp alias $reader source_helper {} source_helper
interp alias $reader mean_arrival  {} mean_arrival
interp eval $reader [list set ::clock_tree_built 1]
interp eval $reader [list set ::SIGNOFF_MODE $mode]
interp eval $reader {
  rename source tcl_source
  proc source {file} { source_helper $file }
  proc unknown {args} { sdc_command [info frame -1] {*}$args }
  proc at_mean_arrival {clock} {
    mean_arrival $clock
    list -clock $clock +mean
  }
  proc mean_clock_arrival {clock args} { mean_arrival $clock }
}
if {[catch {interp eval $reader [list tcl_source $source]} message]} {
  fail "the flow SDC stops: $message"
}

# ------------------------------------------------------------------------------
# Comments of the flow SDC
# ------------------------------------------------------------------------------

set file [open $source]
set lines [split [read $file] "\n"]
close $file

# A body of an if, from its opening to the closing brace at the same
# indentation, is left out with its comments when no command in it ran.
set dropped {}
set commands [dict create]
foreach {number line} $recorded {
  dict lappend commands $number $line
}
for {set i 0} {$i < [llength $lines]} {incr i} {
  if {![regexp {^(\s*)(if\s.*|\}\s*else.*)\{\s*$} [lindex $lines $i] -> indent]} continue
  set ran 0
  for {set j [expr {$i + 1}]} {$j < [llength $lines]} {incr j} {
    if {[regexp "^$indent\\\}" [lindex $lines $j]]} break
    if {[dict exists $commands [expr {$j + 1}]]} { set ran 1 }
  }
  if {!$ran} {
    for {set k [expr {$i + 1}]} {$k < $j} {incr k} { lappend dropped $k }
  }
}

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

set titles {func "mission-mode" scan_shift "scan-shift"}
set mode_title [expr {[dict exists $titles $mode] ? [dict get $titles $mode] : $mode}]
set rule "# [string repeat = 78]"
set arrivals [join [lmap {clock mean} $means { format "%s %.3f ps" $clock $mean }] ", "]

set out [open $output w]
puts $out $rule
puts $out "# [file tail $output]  Stand-alone $mode_title constraints at [string toupper $corner]"
puts $out $rule
puts $out "# Generated by flow/handoff_sdc.tcl (make views) from"
puts $out "# $source and the final layout's views"
puts $out "# [file tail $netlist] and [file tail $spef]. It sources nothing"
puts $out "# and reads in any SDC session with these views and the kit's Liberty."
puts $out "#"
puts $out "# Port budgets count from the mean clock arrival at the registers, measured"
puts $out "# on this layout at [string toupper $corner]: $arrivals."
puts $out "# The delays below count from the clock edge at the port, so each input"
puts $out "# delay is its budget plus that arrival and each output delay its budget"
puts $out "# less it."
puts $out "#"

# The source's own banner is replaced by the one above.
set start [expr {[regexp {^# =+$} [lindex $lines 0]] && [regexp {^# =+$} [lindex $lines 2]] ? 3 : 0}]
set blank 0
for {set i $start} {$i < [llength $lines]} {incr i} {
  set line [string trim [lindex $lines $i]]
  if {$i in $dropped} continue
  if {$line eq ""} {
    set blank 1
  } elseif {[string match #* $line]} {
    if {$blank} { puts $out "" }
    set blank 0
    puts $out $line
  } elseif {[dict exists $commands [expr {$i + 1}]]} {
    if {$blank} { puts $out "" }
    set blank 0
    foreach command [dict get $commands [expr {$i + 1}]] {
      puts $out $command
    }
  }
}
close $out

puts "handoff_sdc: [file tail $output], [expr {[llength $recorded] / 2}] commands, mean arrival $arrivals"
