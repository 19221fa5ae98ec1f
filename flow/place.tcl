source flow/load.tcl
load_stage $::env(OUT)/scan_stitch.odb
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set_dont_use $::env(DONT_USE)

# Buffer the scan enable and other large nets, repair slew and load, then
# legalize.
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage place

# Reports
set reports $::env(OUT)/reports
report_units $reports/units_place.txt "cells by unit, placed"
estimate_parasitics -placement

set file [open $reports/place_summary.txt w]
puts $file "utilization [format %.1f [expr {100 * [rsz::utilization]}]] %"
puts $file "setup wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $file "setup tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $file "setup failing endpoints [sta::endpoint_violation_count max]"
puts $file "hold wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
close $file

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/place_paths.txt
check_setup -verbose > $reports/place_check_setup.txt

# worst setup path ending in each unit
set block [ord::get_db_block]
set units {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_[^.]+)\.(.*)$} [$inst getName] -> unit rest] && ![regexp {^_\d+_$} $rest]} {
    dict set units $unit 1
  }
}
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set endpoint [get_full_name [$path_end pin]]
  set unit [unit_of $endpoint [dict keys $units]]
  if {[dict exists $worst $unit]} continue
  set start [get_full_name [[[$path_end path] start_path] pin]]
  dict set worst $unit [list [$path_end slack] $start $endpoint]
}
set file [open $reports/place_worst_by_unit.txt w]
puts $file [format "%-20s %10s  %s" unit slack_ps "startpoint -> endpoint"]
dict for {unit entry} $worst {
  lassign $entry slack start endpoint
  puts $file [format "%-20s %10.1f  %s -> %s" $unit [sta::time_sta_ui $slack] $start $endpoint]
}
close $file
