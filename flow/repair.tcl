source flow/load.tcl
load_stage $::env(OUT)/place.odb
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set_dont_use $::env(DONT_USE)

# Setup repair
# The netlist is LVT. Repair sizes and buffers, and swaps cells on failing
# paths to SLVT.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(REPAIR_TNS)

# SLVT share
# repair_timing knows no limit on the SLVT count, so past the limit the
# SLVT cells with the most slack at their outputs go back to LVT.
set cells 0
set slvt {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    lappend slvt $inst
  }
}
set excess [expr {[llength $slvt] - int($::env(SLVT_LIMIT) * $cells / 100.0)}]
if {$excess > 0} {
  set ranked {}
  foreach inst $slvt {
    set slack 1e30
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set name [string map {\[ \\[ \] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slack [expr {min($slack, [get_property [get_pins $name] slack_max])}]
    }
    lappend ranked [list $slack $inst]
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
    set inst [lindex $entry 1]
    $inst swapMaster [[ord::get_db] findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
  }
  puts "repair: $excess SLVT cells back to LVT"
}

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage repair
write_reports repair
