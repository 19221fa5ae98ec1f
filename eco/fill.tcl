# Fill and outputs of an ECO revision, from the database its script wrote,
# as flow/final.tcl writes them for the base: database, DEF and netlist, then
# the SPEF when the design is routed. ECO_FILL_PREFIX names the new fill.
source flow/load.tcl
read_db $::env(OUT)/eco.odb
set block [ord::get_db_block]

filler_placement -prefix $::env(ECO_FILL_PREFIX) $::env(FILL_CELLS)
check_placement -verbose
global_connect
save_stage final
write_def $::env(OUT)/final.def
write_verilog $::env(OUT)/final.v

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(OUT)/final.spef
} else {
  puts "fill: not routed, no SPEF"
}

# The database must read back in a session of its own.
set script [open $::env(OUT)/read_back.tcl w]
puts $script "read_db $::env(OUT)/final.odb"
close $script
if {[catch {exec openroad -exit -no_init -threads 1 $::env(OUT)/read_back.tcl 2>@1} message]} {
  error "fill: $::env(OUT)/final.odb does not read back: [string range $message end-300 end]"
}
