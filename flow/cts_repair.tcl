# Clock tree repair after the builder, sourced by cts.tcl
set block [ord::get_db_block]

# Clock sinks and their branches
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && ([$master isSequential] || [$master isBlock])}]
}

proc clock_sinks {net} {
  return [lmap iterm [$net getITerms] {expr {[is_clock_sink $iterm] ? $iterm : [continue]}}]
}

proc clock_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[is_clock_sink $iterm] && [$iterm getNet] ne "NULL"} {
        dict set nets [$iterm getNet] 1
      }
    }
  }
  return [dict keys $nets]
}

# Leaf split
# The tree builder leaves small gated branches (up to about 150 registers,
# such as the dispatcher's) without leaf buffers, hanging from one buffer
# over 100 um and more, and some single registers on long wires: in run pf1
# those clock pins had up to 128 ps of slew at TT against the
# specification's 60. Every net whose sinks see more than CTS_SINK_SLEW ps
# at the slow corner gets its sinks split into groups of at most
# CTS_CLUSTER_SIZE, halved along the longer side, each behind a buffer of
# its own at the group's centre.
proc split_group {sinks} {
  if {[llength $sinks] <= $::env(CTS_CLUSTER_SIZE)} {
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] \
          <= $::env(CTS_CLUSTER_DIAMETER) * [[ord::get_db_block] getDbUnitsPerMicron] || [llength $sinks] == 1} {
      return [list $sinks]
    }
  }
  set keyed {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend keyed [list $x $y $iterm]
  }
  set xs [lmap entry $keyed {lindex $entry 0}]
  set ys [lmap entry $keyed {lindex $entry 1}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap entry [lsort -integer -index $index $keyed] {lindex $entry 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] [split_group [lrange $sorted $half end]]]
}

set leaf_count 0
for {set round 0} {$round < 2} {incr round} {
  set split 0
  foreach net [clock_nets] {
    set sinks [clock_sinks $net]
    if {![llength $sinks]} continue
    set worst [tcl::mathfunc::max {*}[lmap iterm $sinks {get_property [get_pins [pin_name $iterm]] slew_max}]]
    if {$worst <= $::env(CTS_SINK_SLEW)} continue
    foreach group [split_group $sinks] {
      set x 0
      set y 0
      foreach iterm $group {
        lassign [$iterm getAvgXY] found sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
      }
      set units [expr {double([$block getDbUnitsPerMicron])}]
      insert_buffer -buffer_cell $::env(CTS_LEAF_BUFFER) -load_pins [lmap iterm $group {get_pins [pin_name $iterm]}] \
        -location [list [expr {$x / [llength $group] / $units}] [expr {$y / [llength $group] / $units}]] \
        -buffer_name clkleaf_$leaf_count -net_name clkleaf_net_$leaf_count
      [[lindex $group 0] getNet] setSigType CLOCK
      incr leaf_count
    }
    incr split
  }
  puts "cts: round $round, $split clock nets split"
  if {!$split} break
}
puts "cts: $leaf_count leaf buffers added"

# Branch balance
# The tree builder balances the gated branches only roughly: in run pf1
# their mean arrivals at SS spread from 443 to 583 ps. Each branch is
# entered at its clock gate's clock pin, or at the root buffer above the
# ungated registers, and every branch whose registers arrive more than
# CTS_BALANCE_TOLERANCE ps before the latest branch of at least
# CTS_CLUSTER_SIZE registers gets delay buffers at its entry, one at a
# time. A register hanging from the clock gates' own tree is its own
# branch.
set on_gate_path {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    dict set on_gate_path [$driver getInst] 1
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc entry_of {sink} {
  set net [$sink getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm CLK] }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    if {[dict exists $::on_gate_path $inst]} { return $sink }
    set net [$input getNet]
    if {[llength [$net getBTerms]]} {
      if {[[lindex [$net getBTerms] 0] getName] ne "clk"} { return "" }
      return $input
    }
  }
}

set branches {}
foreach net [clock_nets] {
  foreach sink [clock_sinks $net] {
    if {[[[$sink getInst] getMaster] isBlock] || [string match ICG* [[[$sink getInst] getMaster] getName]]} continue
    set entry [entry_of $sink]
    if {$entry ne ""} { dict lappend branches $entry $sink }
  }
}

proc branch_mean {sinks} {
  set step [expr {max(1, [llength $sinks] / 100)}]
  set total 0.0
  set count 0
  for {set i 0} {$i < [llength $sinks]} {incr i $step} {
    set total [expr {$total + [get_property [get_pins [pin_name [lindex $sinks $i]]] arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

set target 0
dict for {entry sinks} $branches {
  if {[llength $sinks] >= $::env(CTS_CLUSTER_SIZE)} {
    set target [expr {max($target, [branch_mean $sinks])}]
  }
}
puts [format "cts: %d branches, latest mean arrival %.1f ps" [dict size $branches] $target]

set delay_count 0
dict for {entry sinks} $branches {
  set before [branch_mean $sinks]
  set mean $before
  set added 0
  while {$mean < $target - $::env(CTS_BALANCE_TOLERANCE) && $added < 16} {
    lassign [[$entry getInst] getLocation] x y
    set units [expr {double([$block getDbUnitsPerMicron])}]
    insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins [get_pins [pin_name $entry]] \
      -location [list [expr {$x / $units}] [expr {$y / $units}]] \
      -buffer_name clkdelay_$delay_count -net_name clkdelay_net_$delay_count
    [$entry getNet] setSigType CLOCK
    incr delay_count
    incr added
    set mean [branch_mean $sinks]
  }
  if {$added} {
    puts [format "cts: %-48s %5d sinks, %6.1f to %6.1f ps with %d delay buffers" [pin_name $entry] [llength $sinks] $before $mean $added]
  }
}
puts "cts: $delay_count delay buffers added"

# Early registers
# A register that still arrives more than three tolerances before the
# latest branch (in run pf2 a reset copy at the ports, 51 ps early at TT)
# gets delay buffers at its own clock pin.
set early_count 0
dict for {entry sinks} $branches {
  foreach sink $sinks {
    set pin [get_pins [pin_name $sink]]
    if {[get_property $pin arrival_max_rise] >= $target - 3 * $::env(CTS_BALANCE_TOLERANCE)} continue
    set added 0
    while {[get_property $pin arrival_max_rise] < $target - $::env(CTS_BALANCE_TOLERANCE) && $added < 16} {
      lassign [$sink getAvgXY] found x y
      set units [expr {double([$block getDbUnitsPerMicron])}]
      insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins $pin \
        -location [list [expr {$x / $units}] [expr {$y / $units}]] \
        -buffer_name clkdelay_$delay_count -net_name clkdelay_net_$delay_count
      [$sink getNet] setSigType CLOCK
      incr delay_count
      incr added
    }
    incr early_count
    puts [format "cts: %-48s %6.1f ps with %d delay buffers" [pin_name $sink] [get_property $pin arrival_max_rise] $added]
  }
}
puts "cts: $early_count early registers delayed"


# SRAM lead
# The branch balance and the SRAM buffer's real delay, with its wire to the
# macro, leave the macros later than planned (540 to 608 ps in run pf2,
# against registers at about 520 ps). Where a macro clock pin arrives later
# than CTS_SRAM_EARLY ps ahead of the leaf buffer nearest to it, its buffer
# moves up the branch, never above the clock gate, to the first level whose
# arrival plus the buffer's measured delay meets that lead.
foreach entry $sram_buffers {
  lassign $entry iterm buffer leaf
  if {$leaf eq ""} continue
  set target [expr {[get_property [get_pins "[$leaf getName]/Y"] arrival_max_rise] - $::env(CTS_SRAM_EARLY)}]
  set driver [[[$buffer findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set output "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  set delay [expr {[get_property [get_pins [pin_name $iterm]] arrival_max_rise] - [get_property [get_pins $output] arrival_max_rise]}]
  set feed ""
  set moves 0
  while {[get_property [get_pins $output] arrival_max_rise] + $delay > $target && $moves < 6} {
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set feed [[[$driver getInst] findITerm A] getNet]
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL"} break
    set output "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    incr moves
  }
  if {$feed ne ""} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] x y
      $buffer setLocation $x $y
    }
  }
  puts [format "cts: %-48s %d levels up, %.1f ps of buffer delay" [pin_name $iterm] $moves $delay]
}
estimate_parasitics -placement
foreach entry $sram_buffers {
  lassign $entry iterm buffer leaf
  if {$leaf eq ""} continue
  puts [format "cts: %-48s %6.1f ps, %6.1f ps ahead of its leaf" [pin_name $iterm] \
    [get_property [get_pins [pin_name $iterm]] arrival_max_rise] \
    [expr {[get_property [get_pins "[$leaf getName]/Y"] arrival_max_rise] - [get_property [get_pins [pin_name $iterm]] arrival_max_rise]}]]
}
