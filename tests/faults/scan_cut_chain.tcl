# ==============================================================================
# scan_cut_chain.tcl  Deliberate test bug: one scan chain cut
# ==============================================================================

# Deliberate test bug. The scan input of the middle flop of chain 7 is taken
# off its net, so the chain is open from there on. The scan shift check must
# fail on the database that this writes.

read_db $::env(FAULT_DB_IN)
set block [ord::get_db_block]

# The next flop is the one whose SI the net reaches through buffers and
# inverters, which repair may have put on a QN net.
proc next_flop {net depth} {
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getName] eq "SI"} {
      return [$pin getInst]
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set flop [next_flop [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
      if {$flop ne ""} {
        return $flop
      }
    }
  }
  return ""
}

set flops {}
set flop [next_flop [[$block findBTerm "scan_in\[7\]"] getNet] 8]
while {$flop ne ""} {
  lappend flops $flop
  set flop [next_flop [[$flop findITerm QN] getNet] 8]
}

set middle [lindex $flops [expr {[llength $flops] / 2}]]
[$middle findITerm SI] disconnect
puts "scan_cut_chain: SI of [$middle getName] cut, flop [expr {[llength $flops] / 2}] of [llength $flops] in chain 7"

write_db $::env(FAULT_DB_OUT)
