# Clock pins after the tree at one corner: slew at every register clock
# pin, arrival by branch, and the port registers' arrivals about their mean.
set ::clock_tree_built 1
source flow/load.tcl
load_stage $::env(OUT)/$::env(REPORT_STAGE).odb
estimate_parasitics -$::env(REPORT_PARASITICS)
set block [ord::get_db_block]
set corner $::env(CORNERS)
set file [open $::env(OUT)/reports/$::env(REPORT_STAGE)_clock_$corner.txt w]
puts $file "clock pins at the $corner corner, $::env(REPORT_PARASITICS) parasitics"

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Branch of a clock pin: the clock gate or port above it
proc branch_of {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
}

# Clock pins of registers, clock gates and macros
set limit 60
set slews {}
set arrivals {}
set branch_cache {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    set pin [pin_of $iterm]
    set slew [get_property $pin slew_max]
    set arrival [get_property $pin arrival_max_rise]
    set net [$iterm getNet]
    if {![dict exists $branch_cache $net]} { dict set branch_cache $net [branch_of $net] }
    set branch [dict get $branch_cache $net]
    lappend slews [list $slew [get_full_name $pin] $branch]
    dict lappend arrivals $branch $arrival
  }
}

set over [lmap entry $slews {expr {[lindex $entry 0] > $limit ? $entry : [continue]}}]
puts $file [format "clock pin slew: %d pins, %d over %d ps, worst %.1f ps" [llength $slews] [llength $over] $limit \
  [tcl::mathfunc::max {*}[lmap entry $slews {lindex $entry 0}]]]
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 39] {
  puts $file [format "  %7.1f ps  %-60s  branch %s" {*}$entry]
}

puts $file "\nclock arrival by branch (ps)"
puts $file [format "  %-40s %6s %8s %8s %8s" branch pins min mean max]
dict for {branch values} $arrivals {
  puts $file [format "  %-40s %6d %8.1f %8.1f %8.1f" $branch [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# Port registers of clk
source flow/clock_ports.tcl
set port_arrivals {}
foreach entry [port_register_clocks] {
  lassign $entry name iterm
  lappend port_arrivals [list [get_property [pin_of $iterm] arrival_max_rise] $name]
}
set values [lmap entry $port_arrivals {lindex $entry 0}]
set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
set deviations [lsort -real -decreasing -index 0 [lmap entry $port_arrivals {list [expr {abs([lindex $entry 0] - $mean)}] {*}$entry}]]
puts $file [format "\nport registers of clk: %d, arrival %.1f to %.1f ps, mean %.1f ps, largest distance from the mean %.1f ps" \
  [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean [lindex $deviations 0 0]]
foreach entry [lrange $deviations 0 9] {
  puts $file [format "  %6.1f ps from the mean  %7.1f ps  %s" {*}$entry]
}
close $file
