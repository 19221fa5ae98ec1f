set ::clock_tree_built 1
source flow/load.tcl
load_stage $::env(OUT)/post_cts.odb
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set_dont_use $::env(DONT_USE)
set reports $::env(OUT)/reports

# Filler before routing
# Every row is filled, with decap where it fits, before the wires go in, so
# that no cell added later meets a routed wire.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# global route
# The lower layers carry the pins and the rails, so they get less of their
# capacity. The macro channels are read from the congestion report.
foreach {layer adjustment} $::env(LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $reports/global_route_congestion.rpt -verbose
write_guides $::env(OUT)/global_route.guide

save_stage global_route
write_reports global_route global
