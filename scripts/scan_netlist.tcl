# Shift netlist of a database for scripts/scan_shift.sh

read_db $::env(DATABASE)
set block [ord::get_db_block]
set work $::env(WORK)

# Chains from the database
# Each chain is walked from scan_in[i] along SI pins, through buffers and
# inverters, to the gate that drives scan_out[i]. An inverter in a link
# flips the polarity that the testbench expects.
proc is_repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc next_loads {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} continue
      set flip [string match *INV* [[$inst getMaster] getName]]
      lappend found {*}[next_loads [$output getNet] [expr {$inverted ^ $flip}]]
    } else {
      lappend found [list $iterm $inverted]
    }
  }
  return $found
}

# Whether a net reaches the port's net through repeaters only, and with
# which polarity; the port buffer that placement inserts is one of them.
proc reaches_net {net target inverted} {
  if {$net eq $target} { return [list 1 $inverted] }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![is_repeater $inst]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL"} continue
    set flip [string match *INV* [[$inst getMaster] getName]]
    set result [reaches_net [$output getNet] $target [expr {$inverted ^ $flip}]]
    if {[lindex $result 0]} { return $result }
  }
  return [list 0 $inverted]
}

set lengths {}
set inversions {}
set seen {}
set problems {}
for {set chain 0} {$chain < 9} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    puts "SHIFT NETLIST ERROR: no scan_in\[$chain\] or scan_out\[$chain\]"
    exit 1
  }
  set net [$scan_in getNet]
  set length 0
  set inverted 0
  while {1} {
    set next {}
    foreach entry [next_loads $net 0] {
      lassign $entry iterm flip
      if {[[$iterm getMTerm] getName] eq "SI"} { lappend next [list [$iterm getInst] $flip] }
    }
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      lappend problems "chain $chain branches after $length flops"
    }
    lassign [lindex $next 0] inst flip
    if {[dict exists $seen $inst]} {
      lappend problems "chain $chain loops at [$inst getName]"
      break
    }
    dict set seen $inst $chain
    set inverted [expr {$inverted ^ $flip ^ 1}]
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  set reaches 0
  if {$net ne "NULL"} {
    foreach entry [next_loads $net 0] {
      lassign $entry iterm flip
      foreach output [[$iterm getInst] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        lassign [reaches_net [$output getNet] [$scan_out getNet] $flip] found flip_out
        if {$found} {
          set reaches 1
          set inverted [expr {$inverted ^ $flip_out}]
        }
      }
    }
  }
  if {!$reaches} { lappend problems "chain $chain does not reach scan_out\[$chain\]" }
  if {$length == 0} { lappend problems "chain $chain is empty" }
  lappend lengths $length
  lappend inversions $inverted
  puts [format "chain %d: %5d flops, %s" $chain $length [expr {$inverted ? "inverting" : "not inverting"}]]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $seen $inst]} { lappend problems "[$inst getName] is on no chain" }
  }
}
puts "$scan_flops scan flops, [dict size $seen] on the chains"

# The flow's own record of the chains, when given
if {[info exists ::env(CHAIN_REPORT)] && $::env(CHAIN_REPORT) ne ""} {
  set report [open $::env(CHAIN_REPORT)]
  set listed 0
  while {[gets $report line] >= 0} {
    if {![regexp {^chain (\d+)\s+clock \S+\s+flops\s+(\d+)} $line -> chain count]} {
      puts "SHIFT NETLIST ERROR: unparsed line in $::env(CHAIN_REPORT): $line"
      exit 1
    }
    incr listed
    if {$count != [lindex $lengths $chain]} {
      lappend problems "chain $chain has [lindex $lengths $chain] flops in the database and $count in the flow's report"
    }
  }
  close $report
  if {$listed != 9} { lappend problems "the flow's report lists $listed chains" }
}

# Write the chain figures even when the walk found problems, so that the
# simulation shows what the netlist really does.
set file [open $work/chains.vh w]
for {set chain 0} {$chain < 9} {incr chain} {
  puts $file "length\[$chain\] = [lindex $lengths $chain];"
  puts $file "invert\[$chain\] = [lindex $inversions $chain];"
}
close $file
set file [open $work/walk.txt w]
puts $file [join $problems \n]
close $file

# A bad input edits the design after the chains are taken from it, as a
# fault between the database and its netlist would.
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

# Shift cone
# Only the fan-in of the SI, SE and CLK pins and of scan_out is kept, cut
# at the D pins of the scan flops and at the macros. A cut D pin floats,
# so a flop that does not select SI in the simulation shifts X.
set keep {}
set pending {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    foreach pin {SI SE CLK} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} { lappend pending $net }
    }
  }
}
for {set chain 0} {$chain < 9} {incr chain} {
  lappend pending [[$block findBTerm "scan_out\[$chain\]"] getNet]
}
set visited {}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $visited $net]} continue
  dict set visited $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $keep $inst] || [[$inst getMaster] isBlock]} continue
    dict set keep $inst 1
    set scan [string match SDF* [[$inst getMaster] getName]]
    foreach input [$inst getITerms] {
      if {[$input isOutputSignal] || [$input getNet] eq "NULL"} continue
      if {[[$input getNet] getSigType] in {POWER GROUND}} continue
      if {$scan && [[$input getMTerm] getName] ni {SI SE CLK}} continue
      lappend pending [$input getNet]
    }
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {![dict exists $keep $inst]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "shift cone: [dict size $keep] instances kept, $removed removed"
write_verilog $work/shift.v

