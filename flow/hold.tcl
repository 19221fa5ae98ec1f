source flow/load.tcl
load_stage $::env(OUT)/repair.odb
estimate_parasitics -placement

# Hold at the fast corner, clocks still ideal
set reports $::env(OUT)/reports
set file [open $reports/repair_hold_fast.txt w]
puts $file "hold wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
puts $file "hold tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ps"
puts $file "hold failing endpoints [sta::endpoint_violation_count min]"
close $file
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $reports/repair_hold_fast.txt
