# ==============================================================================
# cell_models.tcl  Kit cell models renamed for every threshold
# ==============================================================================

# Usage: tclsh cell_models.tcl OUTPUT MODEL_DIR THRESHOLD...
#
# The kit ships its behavioural models for RVT only. The cells of the other
# thresholds have the same function, so each module is written once for every
# threshold asked for. Clock gates are left out because the checks bring
# their own model, and each user-defined primitive is written once.

lassign $argv output model_dir
set thresholds [lrange $argv 2 end]
if {$output eq "" || ![file isdirectory $model_dir] || [llength $thresholds] == 0} {
  puts stderr "usage: cell_models.tcl OUTPUT MODEL_DIR THRESHOLD..."
  exit 2
}

set sources [lsort [glob -nocomplain $model_dir/asap7sc7p5t_*_RVT_*.v]]
if {[llength $sources] == 0} {
  puts stderr "cell_models: no RVT models in $model_dir"
  exit 2
}

set primitives [dict create]
set modules    [dict create]

# ------------------------------------------------------------------------------
# Split the kit files into primitives and modules
# ------------------------------------------------------------------------------

foreach source $sources {
  set file [open $source]
  set lines [split [read $file] "\n"]
  close $file

  set kind ""
  foreach line $lines {
    if {$kind eq ""} {
      if {[regexp {^primitive\s+(\w+)} $line -> name]} {
        set kind primitive
        set body [list $line]
      } elseif {[regexp {^module\s+(\w+)_ASAP7_75t_R\M} $line -> name]} {
        set kind module
        set body [list $line]
      }
      continue
    }
    lappend body $line
    if {[regexp "^end$kind" $line]} {
      if {$kind eq "primitive" && ![dict exists $primitives $name]} {
        dict set primitives $name [join $body "\n"]
      } elseif {$kind eq "module" && ![string match ICG* $name]} {
        dict set modules $name [join $body "\n"]
      }
      set kind ""
    }
  }
}

# Physical cells have no function but appear in netlists written from layouts.
set physical {TAPCELL_ASAP7_75t_R TAPCELL_WITH_FILLER_ASAP7_75t_R FILLER_ASAP7_75t_R
              FILLERxp5_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R
              DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}

# ------------------------------------------------------------------------------
# Write one copy a threshold
# ------------------------------------------------------------------------------

set file [open $output w]
puts $file "`timescale 1ns/10ps"
dict for {name text} $primitives {
  puts $file $text
  puts $file ""
}
foreach threshold $thresholds {
  dict for {name text} $modules {
    regsub {_ASAP7_75t_R\M} $text "_ASAP7_75t_$threshold" renamed
    puts $file $renamed
    puts $file ""
  }
  foreach cell $physical {
    regsub {_R$} $cell "_$threshold" renamed
    puts $file "module $renamed;\nendmodule\n"
  }
}
close $file

puts "cell_models: [dict size $modules] cells for $thresholds, [dict size $primitives] primitives"
