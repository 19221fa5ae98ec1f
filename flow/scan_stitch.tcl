source flow/load.tcl
read_views
read_db $::env(OUT)/global_place.odb

set block [ord::get_db_block]

# Clock domain of a flop: follow its clock net back through clock gates and
# buffers to a port.
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
}

set domain {}
set flops {clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $domain $clock_net]} {
    dict set domain $clock_net [clock_port $clock_net]
  }
  set port [dict get $domain $clock_net]
  if {$port ni {clk ring_clk}} {
    error "scan: [$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $inst $x $y]
}

# Order by location: a serpentine over horizontal bands from the north edge,
# where the scan pins are, cut into equal chains, so each chain covers two
# neighbouring bands.
proc serpentine {entries bands} {
  set core [[ord::get_db_block] getCoreArea]
  set band_height [expr {double([$core dy]) / $bands}]
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set band [expr {min($bands - 1, int(([$core yMax] - $y) / $band_height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {lindex $entry 2}]
}

set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set core_order [serpentine [dict get $flops clk] [expr {2 * $core_chains}]]
set chains {}
set length [expr {int(ceil(double([llength $core_order]) / $core_chains))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chains [lrange $core_order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
lappend chains [serpentine [dict get $flops ring_clk] 2]

# Stitching
# Chain i runs from scan_in[i] through SI to QN and on to the AND gate that
# drives scan_out[i], in place of the gate's direct scan_in[i] input. SDFH
# has only QN, so every stage inverts, which shift does not mind. A chain
# never ends on a synchronizer's first stage, whose output must feed only
# the second stage.
# The netlist keeps the RTL's port buses, so bit i of scan_in is the
# terminal scan_in[i], with no escapes in its name.
proc port_bit {bus index} {
  set bterm [[ord::get_db_block] findBTerm "$bus\[$index\]"]
  if {$bterm eq "NULL"} {
    error "scan: no port $bus\[$index\]"
  }
  return $bterm
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

set report [open $::env(OUT)/reports/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  if {[string match *first_stage* [[lindex $members end] getName]]} {
    set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
  }

  set scan_in [[port_bit scan_in $chain] getNet]
  set scan_out [[port_bit scan_out $chain] getNet]
  set gate_input ""
  foreach iterm [$scan_out getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input getNet] eq $scan_in} { set gate_input $input }
    }
  }
  if {$gate_input eq ""} {
    error "scan: no gate joins scan_in\[$chain\] to scan_out\[$chain\]"
  }

  set previous $scan_in
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  $gate_input disconnect
  $gate_input connect $previous

  puts $report [format "chain %d  clock %-8s  flops %5d  first %s  last %s" $chain \
    [expr {$chain == [llength $chains] - 1 ? "ring_clk" : "clk"}] [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report

save_stage scan_stitch
