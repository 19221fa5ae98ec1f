set ::clock_tree_built 1
source flow/load.tcl
load_stage $::env(OUT)/late_repair.odb
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set reports $::env(OUT)/reports

read_guides $::env(OUT)/late_repair.guide
detailed_route \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -output_drc $reports/route_drc.rpt \
  -verbose 1
global_connect

save_stage route
