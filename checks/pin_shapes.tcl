# ==============================================================================
# pin_shapes.tcl  Pin shapes of an abstract, written or compared
# ==============================================================================

# Usage: tclsh pin_shapes.tcl extract LEF OUT
#        tclsh pin_shapes.tcl compare LEF EXTRACT
#
# Every line of every PIN block (direction, use, layers, rectangles and
# vias) is kept in the abstract's order, with its spacing normalised, so
# that a pin moved, resized, reordered or put on another layer changes the
# extract.

lassign $argv mode lef reference

proc fail {message} {
  puts "FAIL  pin_shapes  $message"
  exit 1
}

proc pin_lines {path} {
  if {![file exists $path]} {
    fail "$path missing"
  }
  set file [open $path]
  set lines {}
  set inside ""
  while {[gets $file line] >= 0} {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$inside eq "" && [regexp {^PIN (\S+)$} $line -> name]} {
      set inside $name
    }
    if {$inside ne ""} {
      lappend lines $line
      if {$line eq "END $inside"} {
        set inside ""
      }
    }
  }
  close $file
  if {$inside ne ""} {
    fail "$path ends inside pin $inside"
  }
  return $lines
}

set lines [pin_lines $lef]
set pins [llength [lsearch -all -regexp $lines {^PIN }]]
if {$pins == 0} {
  fail "$lef has no pins"
}

# Extract
if {$mode eq "extract"} {
  set file [open $reference w]
  puts $file "# Pin shapes of [file tail $lef], written by checks/pin_shapes.tcl extract"
  puts $file [join $lines \n]
  close $file
  puts "pin_shapes: $pins pins, [llength $lines] lines written to $reference"
  exit 0
}

# Compare
if {$mode ne "compare"} {
  fail "unknown mode $mode"
}
if {![file exists $reference]} {
  fail "$reference missing"
}
set file [open $reference]
set expected {}
foreach line [split [read $file] \n] {
  if {$line eq "" || [string match "#*" $line]} continue
  lappend expected $line
}
close $file

set differences 0
set first ""
set count [expr {max([llength $lines], [llength $expected])}]
set pin ""
for {set index 0} {$index < $count} {incr index} {
  set got  [lindex $lines $index]
  set want [lindex $expected $index]
  regexp {^PIN (\S+)$} $want -> pin
  if {$got ne $want} {
    incr differences
    if {$first eq ""} {
      set first "pin $pin line [expr {$index + 1}]: '$got' where the reference has '$want'"
    }
  }
}
if {$differences} {
  fail "$differences lines of $lef differ from $reference, first at $first"
}
puts "PASS  pin_shapes  $pins pins of $lef equal $reference line by line ([llength $lines] lines)"
