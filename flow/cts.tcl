source flow/load.tcl
load_stage $::env(OUT)/repair.odb
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# SRAM clock pins off the nets
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers, which costs hold buffers at every SRAM input. The
# pins come off before the tree and go onto the register tree after it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend sram_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off their nets"

# clock trees
repair_clock_inverters
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -balance_levels \
  -repair_clock_nets

# SRAM clock pins onto the register tree
# Each pin gets a buffer of its own, fed from the clock net above the leaf
# buffer nearest to it at the level whose arrival, plus the buffer's own
# delay, comes closest to CTS_SRAM_EARLY ps ahead of that leaf. The SRAMs are
# then clocked a little before the registers that feed them, which saves
# hold buffers on their inputs. Hung straight on a leaf, the pin load made
# an SRAM up to 80 ps later than its registers.
proc leaf_buffers {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {![string match "clkbuf*" [$inst getName]]} continue
    set child [[$inst findITerm Y] getNet]
    if {$child eq "NULL"} continue
    set below [leaf_buffers $child]
    if {[llength $below]} {
      lappend leaves {*}$below
    } else {
      lappend leaves $inst
    }
  }
  return $leaves
}

proc arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
set sram_buffer [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
set sram_buffers {}
foreach entry $sram_clocks {
  lassign $entry iterm name
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf [leaf_buffers [$block findNet $name]] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  set feed [$block findNet $name]
  if {$best ne ""} {
    set target [expr {[arrival $best Y] - $::env(CTS_SRAM_EARLY) - $::env(CTS_SRAM_DELAY)}]
    set feed [[$best findITerm A] getNet]
    set error [expr {abs([arrival $best A] - $target)}]
    set driver [[$feed getFirstOutput] getInst]
    while {[string match "clkbuf*" [$driver getName]]} {
      set up_error [expr {abs([arrival $driver A] - $target)}]
      if {$up_error >= $error} break
      set feed [[$driver findITerm A] getNet]
      set error $up_error
      set driver [[$feed getFirstOutput] getInst]
    }
  }

  set label "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
  regsub -all {[^A-Za-z0-9_]} $label _ label
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$label]
  set clock_net [odb::dbNet_create $block clknet_sram_$label]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock_net
  $iterm connect $clock_net
  # The buffer stands beside the driver of its feed net and drives the long
  # wire to the macro itself. Placed at the macro, its wire loaded the feed
  # net and made the whole gated branch late by up to 140 ps (run pf1).
  set driver [$feed getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  lappend sram_buffers [list $iterm $buffer $best]
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on its own buffer from [$feed getName]"
}
estimate_parasitics -placement

source flow/cts_repair.tcl

keep_eco_room
detailed_placement
check_placement -verbose
global_connect

save_stage cts

# reports with the tree built
estimate_parasitics -placement
set reports $::env(OUT)/reports
report_clock_skew > $reports/cts_skew.txt
report_clock_latency -include_internal_latency > $reports/cts_latency.txt
write_reports cts

# SRAM clock arrivals beside the registers' spread
set file [open $reports/cts_sram_latency.txt w]
foreach entry $sram_clocks {
  set iterm [lindex $entry 0]
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts $file [format "%-56s %7.1f ps" $name [get_property [get_pins $name] arrival_max_rise]]
}
close $file
