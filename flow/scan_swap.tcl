# ==============================================================================
# scan_swap.tcl  Plain flops replaced by SDFH scan flops
# ==============================================================================

# Each DFFHQN becomes the SDFH of the same drive and threshold, with SE on
# scan_en and SI on its own data net until the chains are stitched. The
# asynchronous flops of the reset synchronizers have no scan twin and stay as
# they are.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[123]_ASAP7_75t_\w+)$} $master_name -> variant]} continue

  set name   [$inst getName]
  set clock  [[$inst findITerm CLK] getNet]
  set data   [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  set origin [$inst getOrigin]

  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFH$variant] $name]
  $twin setOrigin {*}$origin

  [$twin findITerm CLK] connect $clock
  [$twin findITerm D]   connect $data
  [$twin findITerm SI]  connect $data
  [$twin findITerm SE]  connect $scan_enable
  if {$output ne "NULL"} {
    [$twin findITerm QN] connect $output
  }
  incr swapped
}

puts "Scan swap: $swapped flops replaced by SDFH scan flops"
