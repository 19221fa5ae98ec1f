# The SDC is read with the tree built, so clocks propagate and the port
# budgets count from the tree's mean arrival at the port registers.
set ::clock_tree_built 1
source flow/load.tcl
load_stage $::env(OUT)/cts.odb
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set_dont_use $::env(DONT_USE)

# The test pins are left free here, so that the chain links between flops
# are timed as well and get their hold repair for shift.
unset_case_analysis [get_ports {scan_en test_mode}]

# setup at the slow corner, then hold at the fast one
# Hold buffers may go on paths that still miss setup: while the RTL misses
# the period, a short path that also shares a failing endpoint would
# otherwise keep its hold miss.
estimate_parasitics -placement
repair_design
if {$::env(POST_CTS_TNS) > 0} {
  repair_timing -setup -repair_tns $::env(POST_CTS_TNS)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -allow_setup_violations
set_case_analysis 0 [get_ports {scan_en test_mode}]
limit_slvt

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage post_cts
write_reports post_cts
