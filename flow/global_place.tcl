source flow/load.tcl
load_stage $::env(OUT)/scan_swap.odb
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set_dont_use $::env(DONT_USE)

set options [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {$::env(TIMING_DRIVEN)} {
  lappend options -timing_driven
}
global_placement {*}$options

save_stage global_place
