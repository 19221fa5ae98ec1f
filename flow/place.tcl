source flow/load.tcl
load_stage $::env(OUT)/scan_stitch.odb
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# Tie cells
# Synthesis may share one tie cell among constant pins all over the die (in
# run p4 one TIELOx1 drove 446 pins). Every load gets a tie cell of its own
# beside it.
foreach tie [list $::env(TIE_LO) $::env(TIE_HI)] {
  lassign $tie cell pin
  repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */$cell/$pin] 0]
}

# Port buffers
# buffer_ports skips inputs under case analysis, so the test pins' case is
# lifted first. The case stays lifted for repair_design, which hides their
# nets otherwise, so scan_en (one pin on every flop) gets its buffer tree.
# Any input still bare after buffer_ports gets its buffer from
# insert_buffer, which needs both names or it crashes.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs -buffer_cell [lindex $::env(PORT_BUFFER) 0]
foreach name [unbuffered_ports] {
  set bterm [$block findBTerm $name]
  if {[$bterm getIoType] ne "INPUT"} continue
  set label [regsub -all {[^A-Za-z0-9_]} $name _]
  set rect [$bterm getBBox]
  set units [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell [lindex $::env(PORT_BUFFER) 0] \
    -net [get_nets -of_objects [get_ports [string map {\[ \\[ \] \\]} $name]]] \
    -location [list [expr {[$rect xCenter] / double($units)}] [expr {[$rect yCenter] / double($units)}]] \
    -buffer_name port_buffer_$label -net_name port_net_$label
}
puts "place: ports without a buffer: [unbuffered_ports]"

# Slew and load
# No fanout limit is set: at 32 it put chains of BUFx2 on the wide select
# nets and cost the preprocessor 2.4 ns.
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair can drop a long-wire buffer over a macro, deeper than the default
# search of the legalizer reaches.
puts "place: [keep_eco_room] cells keep ECO room"
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose
global_connect

save_stage place
write_reports place
