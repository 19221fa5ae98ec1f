source flow/load.tcl
read_db $::env(OUT)/cts.odb
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Clock domain of a flop, as in the first stitch: the clock net is followed
# back through clock gates and buffers to a port.
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set driver [$driver getInst]
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
}

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# Scan flops by clock domain and leaf
# A leaf is the clock net at the flops' clock pins, driven by a leaf buffer
# of the tree or by a clock gate that drives its registers directly.
set domain {}
set leaves {clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $domain $clock_net]} {
    dict set domain $clock_net [clock_port $clock_net]
  }
  set port [dict get $domain $clock_net]
  if {$port ni {clk ring_clk}} {
    error "scan_restitch: [$inst getName] is clocked from '$port'"
  }
  dict update leaves $port clock {
    dict lappend clock $clock_net $inst
  }
}

# Chain links, those between leaves and their length from QN to SI
proc link_figures {} {
  set links 0
  set crossings 0
  set length 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set si [$inst findITerm SI]
    if {[$si getNet] eq "NULL"} continue
    set driver [[$si getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$si getAvgXY] found x1 y1
    lassign [$driver getAvgXY] found x0 y0
    incr length [expr {int(abs($x1 - $x0) + abs($y1 - $y0))}]
    if {![string match SDFH* [[[$driver getInst] getMaster] getName]]} continue
    incr links
    if {[[[$driver getInst] findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} { incr crossings }
  }
  return [list $links $crossings $length]
}
set before [link_figures]

# Chain ends
# The head of chain i is the net that feeds its first SI, reached from
# scan_in[i] through the port buffer, and its tail is the input of the gate
# that drives scan_out[i] which the last flop feeds. Both stay, and only
# the flops between them are ordered again.
proc head_net {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} { return $net }
      if {[is_repeater [$iterm getInst]]} { set next [[[$iterm getInst] findITerm Y] getNet] }
    }
    if {$next eq "" || $next eq "NULL"} {
      error "scan_restitch: scan_in\[$chain\] reaches no SI pin"
    }
    set net $next
  }
}

proc driving_flop {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} { return $inst }
    if {![is_repeater $inst]} break
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc tail_input {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  set gate [[$net getFirstOutput] getInst]
  while {[is_repeater $gate]} {
    set gate [[[[$gate findITerm A] getNet] getFirstOutput] getInst]
  }
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[driving_flop [$iterm getNet]] ne ""} { return $iterm }
  }
  error "scan_restitch: no flop feeds the gate [$gate getName] of scan_out\[$chain\]"
}

# Order by leaf
# The leaves are taken in a serpentine over their drivers' locations, two
# bands per chain from the north edge as in the first stitch, and the flops
# of each leaf follow one another along the band's direction. The order is
# then cut into equal chains, so a chain leaves a leaf only where the leaf
# ends or the chain does.
proc leaf_order {leaves bands} {
  set core [[ord::get_db_block] getCoreArea]
  set band_height [expr {double([$core dy]) / $bands}]
  set keyed {}
  dict for {net flops} $leaves {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] found x y
    } else {
      lassign [[lindex $flops 0] getLocation] x y
    }
    set band [expr {max(0, min($bands - 1, int(([$core yMax] - $y) / $band_height)))}]
    set sign [expr {$band % 2 ? -1 : 1}]
    set inside {}
    foreach inst $flops {
      lassign [$inst getLocation] flop_x flop_y
      lappend inside [list [expr {$sign * $flop_x}] [expr {$sign * $flop_y}] $inst]
    }
    set inside [lsort -integer -index 0 [lsort -integer -index 1 $inside]]
    lappend keyed [list $band [expr {$sign * $x}] [lmap entry $inside {lindex $entry 2}]]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order {*}[lindex $entry 2]
  }
  return $order
}

set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set core_order [leaf_order [dict get $leaves clk] [expr {2 * $core_chains}]]
set chains {}
set length [expr {int(ceil(double([llength $core_order]) / $core_chains))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chains [lrange $core_order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
lappend chains [leaf_order [dict get $leaves ring_clk] 2]

# Stitching
# The rules are those of the first stitch: QN to SI, and no chain ends on a
# synchronizer's first stage, whose output must feed only the second stage.
# A chain that would end on one ends instead on the last flop before it
# that is not one.
set ends {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  lappend ends [list [head_net $chain] [tail_input $chain]]
}

set old_nets {}
set report [open $::env(OUT)/reports/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  set last [llength $members]
  while {[string match *first_stage* [[lindex $members [incr last -1]] getName]]} {}
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

  lassign [lindex $ends $chain] previous gate_input
  foreach inst $members {
    set si [$inst findITerm SI]
    dict set old_nets [$si getNet] 1
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      error "scan_restitch: [$inst getName] has no QN net"
    }
  }
  dict set old_nets [$gate_input getNet] 1
  $gate_input disconnect
  $gate_input connect $previous

  puts $report [format "chain %d  clock %-8s  flops %5d  first %s  last %s" $chain \
    [expr {$chain == [llength $chains] - 1 ? "ring_clk" : "clk"}] [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report

# Repeaters left without loads
# A link that ran through a buffer leaves that buffer driving nothing, so
# it is removed with its output net, and so on up to the flop.
set removed 0
set destroyed {}
foreach net [dict keys $old_nets] {
  while {![dict exists $destroyed $net] && [$net getITermCount] == 1 && ![llength [$net getBTerms]]} {
    set driver [[$net getFirstOutput] getInst]
    if {![is_repeater $driver]} break
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    dict set destroyed $net 1
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}

set after [link_figures]
set file [open $::env(OUT)/reports/scan_restitch.txt w]
puts $file [format "%-34s %10s %10s" figure before after]
foreach label {"links from flop to flop" "links between leaves" "QN to SI length (um)"} index {0 1 2} {
  set values [lmap figures [list $before $after] {lindex $figures $index}]
  if {$index == 2} { set values [lmap value $values {format %.0f [expr {$value / $units}]}] }
  puts $file [format "%-34s %10s %10s" $label {*}$values]
}
puts $file "clock leaves: [dict size [dict get $leaves clk]] clk, [dict size [dict get $leaves ring_clk]] ring_clk"
puts $file "repeaters removed: $removed"
close $file
puts "scan_restitch: [lindex $before 1] links between leaves before, [lindex $after 1] after, $removed repeaters removed"

save_stage scan_restitch
