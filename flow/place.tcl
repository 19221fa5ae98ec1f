source flow/load.tcl
load_stage $::env(OUT)/scan_stitch.odb
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set_dont_use $::env(DONT_USE)

# Buffer the scan enable and the nets that lost their synthesis buffers,
# repair slew and load, then legalize. The functional SDC holds the test
# pins by case analysis, which hides their nets from repair, so the case is
# lifted here and scan_en (one pin on every flop) gets its buffer tree. No
# fanout limit is set: at 32 it put chains of BUFx2 on the wide select nets
# and cost the preprocessor 2.4 ns.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair can drop a long-wire buffer over a macro, deeper than the default
# search of the legalizer reaches.
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose
global_connect

save_stage place
write_reports place
