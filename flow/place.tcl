source flow/load.tcl
load_stage $::env(OUT)/scan_stitch.odb
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set_dont_use $::env(DONT_USE)

# Buffer the scan enable and the nets that lost their synthesis buffers,
# repair slew and load, then legalize.
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage place
write_reports place
