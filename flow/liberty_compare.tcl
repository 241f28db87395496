# ==============================================================================
# liberty_compare.tcl  Two timing models of the block compared arc by arc
# ==============================================================================

# Usage: tclsh flow/liberty_compare.tcl BEFORE.lib AFTER.lib
#
# Prints one summary line, then every table that differs, with its largest
# change. Fails when the two models differ in their pins or arcs, or when a
# file holds no table.

lassign $argv before after

# Tables by pin, related pin, timing type and table name
proc read_model {path} {
  set file [open $path]
  set tables {}
  set pins {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set values ""
  set collecting 0
  while {[gets $file line] >= 0} {
    if {$collecting} {
      append values $line
      if {[string match *)*\;* $line]} {
        dict set tables [list $pin $related $type $table] [regexp -all -inline {[-0-9.eE+]+} $values]
        set collecting 0
      }
      continue
    }
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      lappend pins $pin
      set related ""
      set type ""
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
      set related ""
      set type combinational
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*"?([^";]+)"?\s*;} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(} $line -> table]} {
    } elseif {[regexp {^\s*values\s*\((.*)$} $line -> rest]} {
      set values $rest
      if {[string match *)*\;* $line]} {
        dict set tables [list $pin $related $type $table] [regexp -all -inline {[-0-9.eE+]+} $values]
      } else {
        set collecting 1
      }
    }
  }
  close $file
  return [list [lsort -unique $pins] $tables]
}

lassign [read_model $before] pins_before tables_before
lassign [read_model $after]  pins_after  tables_after

if {![dict size $tables_before] || ![dict size $tables_after]} {
  puts "FAIL  liberty_compare  no timing table read from [expr {[dict size $tables_before] ? $after : $before}]"
  exit 1
}
if {$pins_before ne $pins_after} {
  puts "FAIL  liberty_compare  the pins differ between $before and $after"
  exit 1
}
set keys_before [lsort [dict keys $tables_before]]
set keys_after  [lsort [dict keys $tables_after]]
if {$keys_before ne $keys_after} {
  puts "FAIL  liberty_compare  the arcs differ: [llength $keys_before] tables in $before, [llength $keys_after] in $after"
  exit 1
}

set changed {}
set largest 0.0
foreach key $keys_before {
  set old [dict get $tables_before $key]
  set new [dict get $tables_after $key]
  if {[llength $old] != [llength $new]} {
    puts "FAIL  liberty_compare  table $key has [llength $old] values before and [llength $new] after"
    exit 1
  }
  set worst 0.0
  foreach a $old b $new {
    set worst [expr {max($worst, abs($b - $a))}]
  }
  if {$worst > 0} {
    lappend changed [list $worst $key]
    set largest [expr {max($largest, $worst)}]
  }
}

puts [format "PASS  liberty_compare  %d pins and %d tables alike in arcs; %d tables changed, by at most %.4f (%s against %s)" \
  [llength $pins_after] [llength $keys_after] [llength $changed] $largest [file tail $after] [file tail $before]]
foreach item [lsort -real -decreasing -index 0 $changed] {
  lassign $item worst key
  lassign $key pin related type table
  puts [format "  %-20s from %-12s %-18s %-16s largest change %.4f" $pin $related $type $table $worst]
}
