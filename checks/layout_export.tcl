# ==============================================================================
# layout_export.tcl  Netlist, DEF and parasitics of a layout copy
# ==============================================================================

set database $::env(EXPORT_DB)
set output   $::env(EXPORT_PREFIX)

if {![file exists $database]} {
  puts "FAIL  layout_export  database $database missing"
  exit 1
}

read_db $database

write_verilog $output.v
write_def     $output.def

# Extraction drops the router's patches from the database, so it comes after
# the DEF. Only a routed layout is extracted.
if {[info exists ::env(EXPORT_RCX_RULES)] && $::env(EXPORT_RCX_RULES) ne ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(EXPORT_RCX_RULES)
  write_spef $output.spef
}

puts "layout_export: [llength [[ord::get_db_block] getInsts]] instances from [file tail $database]"
