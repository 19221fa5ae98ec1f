# The SDC is read with the tree built, so clocks propagate and the port
# budgets count from the tree's mean arrival at the port registers.
set ::clock_tree_built 1
source flow/load.tcl
load_stage $::env(OUT)/scan_restitch.odb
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

# Hold misses by endpoint kind before repair, with the clock skew between
# launch and capture. The launch arrivals are read only after the paths are
# collected: a timing query inside the loop frees the paths and crashed.
set misses {}
foreach path_end [find_timing_paths -path_delay min -slack_max $::env(HOLD_MARGIN) -group_path_count 20000 -endpoint_path_count 1] {
  set pin [$path_end pin]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set start [[[$path_end path] start_path] pin]
  set pin_name [regsub {.*/} [get_full_name $pin] ""]
  set from_port [$start is_top_level_port]
  if {[[$inst getMaster] isBlock]} {
    set kind "SRAM input"
  } elseif {$pin_name eq "SI"} {
    set kind [expr {$from_port ? "scan input to first SI" : "scan link"}]
  } elseif {$from_port} {
    set kind "input port"
  } else {
    set kind "$pin_name pin"
  }
  set start_inst [expr {$from_port ? "" : [sta::sta_to_db_inst [get_cells -of_objects $start]]}]
  lappend misses [list $kind [sta::time_sta_ui [$path_end slack]] [sta::time_sta_ui [$path_end target_clk_delay]] $start_inst]
}
set kinds {}
foreach miss $misses {
  lassign $miss kind slack capture start_inst
  set launch 0.0
  if {$start_inst ne ""} {
    foreach iterm [$start_inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set launch [get_property [get_pins "[$start_inst getName]/[[$iterm getMTerm] getName]"] arrival_min_rise]
      }
    }
  }
  dict lappend kinds $kind [list $slack [expr {$capture - $launch}]]
}
set file [open $::env(OUT)/reports/post_cts_hold_before.txt w]
puts $file [format "%-24s %8s %12s %16s" kind endpoints "worst (ps)" "mean skew (ps)"]
dict for {kind entries} $kinds {
  set slacks [lmap entry $entries {lindex $entry 0}]
  set skews [lmap entry $entries {lindex $entry 1}]
  puts $file [format "%-24s %8d %12.1f %16.1f" $kind [llength $entries] [tcl::mathfunc::min {*}$slacks] \
    [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}]]
}
close $file
set cells_before [llength [[ord::get_db_block] getInsts]]

# Hold repair in two passes. The first may not cost a path its setup
# slack, so hold buffers go on branches of their own where the path has
# one; the second, which may, takes what is left. In one pass that may
# cost setup, run p13 put two hold buffers on the shared path of
# llr_ready, in front of and behind its port buffer, for one endpoint
# (u_llr_out.skid_valid) while the output register's load enable, which
# misses setup, had over 70 ps of hold slack at FF.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -allow_setup_violations
puts "post_cts: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] hold buffers"
set_case_analysis 0 [get_ports {scan_en test_mode}]
limit_slvt

keep_eco_room
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage post_cts
write_reports post_cts
