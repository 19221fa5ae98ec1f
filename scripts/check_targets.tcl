# Targets that sign-off does not bar, on a database: DATABASE=x.odb [LIMITS=x.tcl]

set name targets
proc give_up {reason} {
  puts "OWN CHECK FAIL $::name: $reason"
  exit 1
}

set limits [expr {[info exists ::env(LIMITS)] && $::env(LIMITS) ne "" ? $::env(LIMITS) : "scripts/targets.tcl"}]
if {![file exists $limits]} { give_up "no limits file $limits" }
if {[catch {source $limits} error]} { give_up "cannot read $limits: $error" }
foreach key {aspect aspect_tolerance utilization_min_pct utilization_max_pct slvt_max_pct port_skew_max_ps port_insertion_max_ps} {
  if {![info exists limit($key)]} { give_up "$limits sets no $key" }
}
if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} { give_up "no database" }

# The functional constraints decide propagated clocks by this flag.
set ::clock_tree_built 1
source flow/load.tcl
if {[catch {load_stage $::env(DATABASE)} error]} { give_up "cannot load the database: $error" }
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

set misses {}
proc judge {label ok figure} {
  puts [format "%-4s %-18s %s" [expr {$ok ? "ok" : "FAIL"}] $label $figure]
  if {!$ok} { lappend ::misses "$label $figure" }
}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
judge aspect [expr {abs($aspect - $limit(aspect)) <= $limit(aspect_tolerance)}] \
  [format "%.3f:1 (die %.2f x %.2f um, limit %s +- %s)" $aspect [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}] $limit(aspect) $limit(aspect_tolerance)]

set area 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DECAP|FILLER)} [$master getName]] || [$master getType] eq "CORE_SPACER"} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
judge utilization [expr {$utilization >= $limit(utilization_min_pct) && $utilization <= $limit(utilization_max_pct)}] \
  [format "%.1f %% of the core (cells, taps and macros; limits %s to %s %%)" $utilization $limit(utilization_min_pct) $limit(utilization_max_pct)]

# threshold voltages
if {$cells == 0} { give_up "no standard cells" }
set share [expr {100.0 * $slvt / $cells}]
judge slvt [expr {$share <= $limit(slvt_max_pct)}] \
  [format "%.1f %% of %d cells (limit %s %%)" $share $cells $limit(slvt_max_pct)]

# clock tree
# Before clock tree synthesis clk reaches clock gates and flops directly.
set direct 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {![regexp {^(BUF|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} { incr direct }
}
if {$direct} {
  judge clock_tree 0 "clk reaches $direct clock gates or flops without a buffer, so no tree is built"
} else {
  suppress_message STA 1010
  estimate_parasitics -placement

  # Port registers
  # The flops at the ends of paths from sym_*, chan_* and llr_ready, and at
  # the starts of paths to sym_ready, chan_ready and llr_*, with the network
  # delay of clk at each, as the slow corner gives it on placement
  # parasitics. A flop's delay is read from the worst path into its data
  # pins, which it captures on its own clock.
  set groups {
    sym {{sym_valid sym_data*} sym_ready}
    chan {{chan_valid chan_data*} chan_ready}
    llr {llr_ready {llr_valid llr_data* llr_last}}
  }
  set registers {}
  dict for {group ports} $groups {
    lassign $ports inputs outputs
    foreach path_end [find_timing_paths -from [get_ports $inputs] -group_path_count 100000 -endpoint_path_count 1] {
      set cell [get_cells -of_objects [$path_end pin]]
      dict set registers [get_full_name $cell] [list $group $cell]
    }
    foreach path_end [find_timing_paths -to [get_ports $outputs] -group_path_count 100000 -endpoint_path_count 1] {
      set cell [get_cells -of_objects [[[$path_end path] start_path] pin]]
      dict set registers [get_full_name $cell] [list $group $cell]
    }
  }

  set delays {}
  set by_group {}
  dict for {register entry} $registers {
    lassign $entry group cell
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    set data [get_pins -of_objects $cell -filter "direction==input"]
    set found [find_timing_paths -to $data -endpoint_path_count 1]
    if {![llength $found]} { give_up "no timed path to $register" }
    set delay [sta::time_sta_ui [[lindex $found 0] target_clk_delay]]
    dict set delays $register $delay
    dict lappend by_group $group $delay
  }
  if {[dict size $delays] < 100} { give_up "only [dict size $delays] port registers found" }

  dict for {group values} $by_group {
    puts [format "     %-18s %4d registers, %.1f to %.1f ps" "$group registers" [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  set values [dict values $delays]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set skew [expr {$high - $low}]
  set figure [format "%.1f ps over %d registers (%.1f to %.1f ps)" $skew [llength $values] $low $high]
  if {$limit(port_skew_max_ps) eq ""} {
    puts [format "%-4s %-18s %s, no limit" "" port_skew $figure]
  } else {
    judge port_skew [expr {$skew <= $limit(port_skew_max_ps)}] "$figure, limit $limit(port_skew_max_ps) ps"
  }
  set figure [format "%.1f ps mean, %.1f ps largest" $mean $high]
  if {$limit(port_insertion_max_ps) eq ""} {
    puts [format "%-4s %-18s %s, no limit" "" port_insertion $figure]
  } else {
    judge port_insertion [expr {$high <= $limit(port_insertion_max_ps)}] "$figure, limit $limit(port_insertion_max_ps) ps"
  }
}

if {[llength $misses]} {
  puts "OWN CHECK FAIL $name: [join $misses {; }]"
  exit 1
}
puts "OWN CHECK PASS $name"
exit 0
