source flow/load.tcl
load_stage $::env(OUT)/place.odb
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set_dont_use $::env(DONT_USE)

# Setup repair
# The netlist is LVT. Repair sizes and buffers, and swaps cells on failing
# paths to SLVT.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(REPAIR_TNS)

limit_slvt

keep_eco_room
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage repair
write_reports repair
