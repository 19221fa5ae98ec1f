# Repair of slew, load and fanout on a global-routed database, written as an
# ECO: only new and resized cells move, and only their nets are routed again.
set ::clock_tree_built 1
source flow/load.tcl
load_stage $::env(OUT)/$::env(REPAIR_INPUT).odb
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set reports $::env(OUT)/reports
set stage $::env(REPAIR_OUTPUT)

# Parasitics from global route
# The router's state is not kept in the database, so the routes are built
# again with the global route stage's settings, with the fill taken out
# first to make room for new cells.
remove_fillers
foreach {layer adjustment} $::env(LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical_before.txt

# Cells as they were
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair
# repair_design keeps the routes of the nets it changes up to date itself.
# Only the legalization is wrapped in an incremental route, as the router
# must see which nets its moves touch.
# The test pins are freed first, as in placement and after the tree:
# repair_design leaves nets under case analysis alone, and in run p10 the
# vector buffer's scan-enable net kept 36 pins over the slew limit (up to
# 394 ps) after this stage.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10

# Hold on global routes
# Run p9 read 28 hold misses at SS at global route (worst -39.7 ps) that the
# repair after the tree, on placement parasitics, had not seen. The stage
# runs with both corners loaded; the test pins stay free, so that shift's
# chain links are repaired too. Its margin is LATE_HOLD_MARGIN: in run p10
# this stage left +4.0 ps, and the extracted routes then missed by up to
# 13.5 ps at FF on 52 scan links.
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(LATE_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -allow_setup_violations
puts "$stage: [expr {[llength [$block getInsts]] - $cells_before}] hold buffers"
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Only new and resized cells are legalized; every other cell is locked in
# place for the legalizer and released after it.
set locked {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  if {[dict get $before $name] ne [[$inst getMaster] getName] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "$stage: $added cells added, [llength $locked] locked"
global_route -start_incremental
keep_eco_room
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_guides $::env(OUT)/$stage.guide

save_stage $stage
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
write_reports $stage none
