# ==============================================================================
# eco_files.tcl  ECO configurations written from the grades' own
# ==============================================================================

# Usage: tclsh checks/eco_files.tcl ECO OUTPUT_DIR GRADE_CONFIG ECO_CONFIG
#                                   GRADE_DESIGN ECO_DESIGN
#
# The ECO's configuration is the grade's with the ECO's limits, the ECO's
# common settings, its design description and its layout. Its design
# description is the grade's with every source of rtl/, tb/ and model/ taken
# from the patched copy. Each replacement must match exactly once, or the
# script stops, so that a changed grade file cannot pass unchanged.

lassign $argv eco output grade_config eco_config grade_design eco_design

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  file mkdir [file dirname $path]
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# Replace a whole line that matches the pattern, exactly once
proc replace_line {text pattern replacement what} {
  set lines [split $text \n]
  set hits [lsearch -all -regexp $lines $pattern]
  if {[llength $hits] != 1} {
    puts "FAIL  eco_files  $what: [llength $hits] lines match $pattern"
    exit 1
  }
  join [lreplace $lines [lindex $hits 0] [lindex $hits 0] $replacement] \n
}

# ------------------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------------------

set text [read_text $grade_config]
set grade_name [file tail $grade_config]
set eco_name   [file tail $eco_config]

regexp {, grade (\d+)$} [lindex [split $text \n] 1] -> grade
set text [replace_line $text "^# [string map {. \\.} $grade_name]  " \
  "# $eco_name  Sign-off configuration of ECO 1 on release 1.2, grade $grade" banner]
set text [replace_line $text {^include = } \
  [regsub {signoff/(\S+)\.limits\.toml", "signoff/maggiore_tr\.common\.toml"\]} \
     [lindex [split $text \n] [lsearch -regexp [split $text \n] {^include = }]] \
     "signoff/\\1_$eco.limits.toml\", \"signoff/maggiore_tr.common.toml\", \"signoff/$eco.common.toml\"\]"] include]
set text [replace_line $text {^design  = } "design  = \"[file tail $eco_design]\"" design]
set text [replace_line $text {^# Release 1\.2's layout} \
  "# ECO 1's layout on release 1.2, its reference netlist from the patched RTL and its project checks" layout]
set text [replace_line $text {^variant = } "variant = \"$eco\"" variant]
set text [replace_line $text {^results = } "results = \"build/flow/results/asap7/maggiore_tr/$eco\"" results]
set text [replace_line $text {^synth   = } "synth   = \"build/$eco/synth/maggiore_tr.v\"" synth]
set text [replace_line $text {^def     = } "def     = \"build/flow/maggiore_tr_${eco}_final.def\"" def]
set text [replace_line $text {^checks  = } "checks  = \"build/checks_$eco\"" checks]
set text [replace_line $text {^sources = } "sources = \"make eco-sources\"" sources]

set lines [split $text \n]
set note [list "" "# Written by make grade-files from $grade_config and checked in CI: edit" \
                  "# that file, or checks/eco_files.tcl, and write this one again."]
set text [join [linsert $lines 3 {*}$note] \n]
if {![string match *eco1.limits.toml* $text]} {
  puts "FAIL  eco_files  $grade_config: the include line did not take the ECO's limits"
  exit 1
}
write_text [file join $output $eco_name] $text

# ------------------------------------------------------------------------------
# Design description
# ------------------------------------------------------------------------------

set text [read_text $grade_design]
set count 0
set result {}
foreach line [split $text \n] {
  if {[regsub {^(\s*)"((rtl|tb|model)(/[^"]*)?",?)$} $line "\\1\"build/$eco/src/\\2" line]} { incr count }
  lappend result $line
}
set expected [llength [lsearch -all -regexp [split $text \n] {^\s*"(rtl|tb|model)(/[^"]*)?",?$}]]
if {$count == 0 || $count != $expected} {
  puts "FAIL  eco_files  $grade_design: $count of $expected source lines taken from the patched copy"
  exit 1
}
set text [join $result \n]
set text [replace_line $text {^\s*"model": "model/} \
  [regsub {"model/} [lindex [split $text \n] [lsearch -regexp [split $text \n] {^\s*"model": "model/}]] "\"build/$eco/src/model/"] \
  model]
write_text [file join $output [file tail $eco_design]] $text
puts "PASS  eco_files  $eco_name and [file tail $eco_design] from $grade_name and [file tail $grade_design], $count source lines"
