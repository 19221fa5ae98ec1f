# Holds a placed mdet database and the flow's settings to the floorplan and
# scan targets. Run by make check-floorplan; exits 1 on any failure.
#   DATABASE  the placed database
#   CASE      optional script that edits the design first (a bad input)

read_db $::env(DATABASE)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

set block [ord::get_db_block]
set failures 0
proc result {name ok detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}
proc microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# settings
result settings [expr {$::env(CORE_UTIL) == 46 && $::env(ASPECT) == 1.5}] \
  "CORE_UTIL $::env(CORE_UTIL) %, ASPECT $::env(ASPECT)"
result routing_layers [expr {$::env(MIN_LAYER) eq "M2" && $::env(MAX_LAYER) eq "M7"}] \
  "signals $::env(MIN_LAYER) to $::env(MAX_LAYER)"

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($aspect - 1.5) < 0.02}] [format "die %.2f x %.2f um, %.3f:1" [microns [$die dx]] [microns [$die dy]] $aspect]

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {$utilization >= 40 && $utilization <= 70}] [format "%.1f %% of the core (cells, taps and macros, without fill)" $utilization]

# macros
set counts {}
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
result macro_count [expr {[dict get $counts fakeram_256x128] == 4 && [dict get $counts fakeram7_64x256] == 4 && [dict get $counts fakeregfile_128x64] == 2}] $counts

set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getOrient] ni {R0 MY}} { lappend bad "[$inst getName] [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] outside the core"
  }
  set row_steps [expr {[microns $y] / 2.16}]
  set site_steps [expr {[microns [expr {$x - [$core xMin]}]] / 0.054}]
  if {abs($row_steps - round($row_steps)) > 1e-6 || abs($site_steps - round($site_steps)) > 1e-6} {
    lappend bad "[$inst getName] off grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "[$inst getName] not fixed" }
}
result macro_orientation [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad ", "] : "R0 or MY, on grid, inside the core"}]

# Each pair must face: the mirrored bank on the left, its partner on the
# right, with the pins of both on the channel between them.
set bad {}
foreach master {fakeram_256x128 fakeram7_64x256} {
  set row [lsort -integer -index 0 [lmap inst $macros {
    if {[[$inst getMaster] getName] ne $master} continue
    list [lindex [$inst getLocation] 0] [$inst getOrient] [$inst getName]
  }]]
  foreach {left right} $row {
    if {[lindex $left 1] ne "MY" || [lindex $right 1] ne "R0"} {
      lappend bad "[lindex $left 2] and [lindex $right 2] do not face"
    }
  }
}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [microns [expr {[$core xMax] - [[$inst getBBox] xMax]}]] >= 0.054} {
    lappend bad "[$inst getName] not on the east edge"
  }
}
result macro_facing [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad ", "] : "pairs face their channels"}]

# keep-outs: no cell within the 1.08 um halo of a macro
set halo [expr {int(1.08 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set bad 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo &&
        [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      incr bad
    }
  }
}
result keep_outs [expr {$bad == 0}] "$bad cells inside a macro halo"

# pins by edge
set width [$die dx]
set height [$die dy]
set bad {}
set ring_left [tcl::mathfunc::min {*}[lmap inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  [$inst getBBox] xMin
}]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [expr {$x <= [$die xMin] + $halo ? "west" : $x >= [$die xMax] - $halo ? "east" : $y >= [$die yMax] - $halo ? "north" : "south"}]
  switch -glob -- $name {
    chan_* { set ok [expr {$edge eq "west" && $y > $height / 2}] }
    sym_* { set ok [expr {$edge eq "west" && $y < $height / 2}] }
    llr_* { set ok [expr {$edge eq "east" && abs($y - $height / 2) < 0.1 * $height}] }
    clk { set ok [expr {$edge eq "north" && abs($x - $width / 2) < 0.05 * $width}] }
    default { set ok [expr {$edge eq "north" && $x < $ring_left}] }
  }
  if {!$ok} { lappend bad "$name ($edge)" }
  foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
    if {[[$box getTechLayer] getName] ni {M4 M5}} { lappend bad "$name on [[$box getTechLayer] getName]" }
  }
}
result pins [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 9] ", "] : "every pin on its edge, M4 or M5"}]

# macro edges: vector buffer on the south edge, matrix ring on the north
# edge, one LLR bank above and one below the llr_ pins
set row [expr {int(2.16 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set llr_low [$die yMax]
set llr_high [$die yMin]
foreach bterm [$block getBTerms] {
  if {![string match llr_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  set llr_low [expr {min($llr_low, [$box yMin])}]
  set llr_high [expr {max($llr_high, [$box yMax])}]
}
set bad {}
set above 0
set below 0
foreach inst $macros {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      if {[$box yMin] - [$core yMin] >= $row} { lappend bad "[$inst getName] off the south edge" }
    }
    fakeram7_64x256 {
      if {[$core yMax] - [$box yMax] >= $row} { lappend bad "[$inst getName] off the north edge" }
    }
    fakeregfile_128x64 {
      if {[$box yMin] >= $llr_high} { incr above }
      if {[$box yMax] <= $llr_low} { incr below }
    }
  }
}
if {$above != 1 || $below != 1} { lappend bad "LLR banks: $above above and $below below the llr_ pins" }
result macro_edges [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad ", "] : "banks on their edges, LLR banks around the llr_ pins"}]

# supplies
set bad 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      incr bad
    }
  }
}
result supplies [expr {$bad == 0}] "$bad supply pins off VDD and VSS"

# scan chains: walk each from scan_in[i] to the gate that drives scan_out[i]
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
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

# loads of a net, past any buffers that repair has put on it
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend found {*}[loads [$output getNet]] }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# whether a net reaches the port, past any port or repair buffers
proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL" && [reaches_port [$output getNet] $name]} { return 1 }
    }
  }
  return 0
}

set on_chain {}
set port_of {}
set bad {}
for {set chain 0} {$chain < 9} {incr chain} {
  set expected [expr {$chain == 8 ? "ring_clk" : "clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {1} {
    set next ""
    foreach iterm [loads $net] {
      if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
    }
    if {$next eq ""} break
    if {[dict exists $on_chain $next]} { lappend bad "chain $chain loops"; break }
    dict set on_chain $next $chain
    set clock_net [[$next findITerm CLK] getNet]
    if {![dict exists $port_of $clock_net]} {
      dict set port_of $clock_net [clock_port $clock_net]
    }
    set port [dict get $port_of $clock_net]
    if {$port ne $expected} { lappend bad "chain $chain has [$next getName] on $port" }
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  set ends 0
  foreach iterm [loads $net] {
    set gate [$iterm getInst]
    foreach output [$gate getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
          [reaches_port [$output getNet] "scan_out\[$chain\]"]} {
        set ends 1
      }
    }
  }
  if {!$ends} { lappend bad "chain $chain does not reach scan_out\[$chain\]" }
  if {$length == 0} { lappend bad "chain $chain is empty" }
  if {$last ne "" && [string match *first_stage* [$last getName]]} { lappend bad "chain $chain ends on a synchronizer's first stage" }
  puts [format "     chain %d: %d flops on %s" $chain $length $expected]
}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $on_chain $inst]} { lappend bad "[$inst getName] on no chain" }
  if {[string match DFFHQ* $master]} { lappend bad "[$inst getName] is no scan flop" }
  if {[string match DFFASRHQN* $master] && [dict exists $on_chain $inst]} { lappend bad "[$inst getName] is a reset synchronizer" }
}
result scan_chains [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 9] ", "] : "9 chains hold every scan flop"}]

puts [expr {$failures ? "FLOORPLAN CHECK FAILED ($failures)" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
