# ECO 2 on ECO 1's database (eco/tiebreak.patch). In every midpoint
# comparison the base rule (e >= m) | flat becomes (e > m) & ~flat, and the
# merge takes each parent's children in the order of a copy of the
# synthesized mdet_tree_order, which puts the lower symbol first wherever two
# siblings have equal metrics.
set ::clock_tree_built 1
source flow/load.tcl
load_stage $::env(ECO_START)
source eco/eco_steps.tcl
set block [ord::get_db_block]
eco_begin

# comparison nets
# Synthesis keeps no names inside the enumerators, so eco/tie_nets.py finds
# the nets by simulating the netlist of this database.
write_verilog $::env(OUT)/start.v
exec python3 eco/tie_nets.py $::env(OUT)/start.v --liberty {*}$::env(SLOW_LIBS) \
  --out $::env(OUT)/tie_nets.tcl >@ stdout
source $::env(OUT)/tie_nets.tcl

set gates {}
set detached {}
set count 0

proc tie_gate {master pins} {
  global gates count
  set inst [eco_cell "u_tree_enum.tie_[incr count]" $master $pins]
  lappend gates [$inst getName]
  return $inst
}

proc tie_net {} {
  global count
  return [eco_net "u_tree_enum.tie_net_[incr count]"]
}

# The old driver of a net lets go of it, so a new gate can drive it.
proc tie_take {net} {
  global detached
  set driver [eco_driver $net]
  if {$driver eq "NULL"} {
    error "eco: nothing drives [$net getName]"
  }
  eco_connect [$driver getInst] [[$driver getMTerm] getName] [tie_net]
  lappend detached [[$driver getInst] getName]
}

# The netlist names nets without the database's escapes.
proc tie_find {name} {
  global block
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# Both polarities of flat and wide, with an inverter where only one exists
proc tie_both {entry} {
  lassign [lindex $entry 0] name inverted
  set net [tie_find $name]
  set other [tie_net]
  tie_gate INVx1_ASAP7_75t_L [list A $net Y $other]
  return [expr {$inverted ? [list $other $net] : [list $net $other]}]
}
lassign [tie_both $tie_flat] flat not_flat

# The new rule, e > m and not flat, into a given net; inverted gives its
# inverse. greater is the comparison's net and whether it is inverted.
proc tie_rule {greater inverted output} {
  global flat not_flat
  lassign $greater name greater_inverted
  set net [tie_find $name]
  if {!$greater_inverted} {
    set master [expr {$inverted ? "NAND2x1_ASAP7_75t_L" : "AND2x2_ASAP7_75t_L"}]
    tie_gate $master [list A $net B $not_flat Y $output]
  } else {
    set master [expr {$inverted ? "OR2x2_ASAP7_75t_L" : "NOR2x1_ASAP7_75t_L"}]
    tie_gate $master [list A $net B $flat Y $output]
  }
}

# Rebuilt ranks
# Each parent's ranks are built again as the RTL gives them: with wide, each rank counts
# the siblings that come first (a full adder of three terms); without it
# only the two middle children are ranked, by the zero midpoint.
proc tie_count {x y z} {
  set carry [tie_net]
  set partial [tie_net]
  set sum [tie_net]
  tie_gate MAJx2_ASAP7_75t_L [list A $x B $y C $z Y $carry]
  tie_gate XOR2x2_ASAP7_75t_L [list A $x B $y Y $partial]
  tie_gate XOR2x2_ASAP7_75t_L [list A $partial B $z Y $sum]
  return [list $sum $carry]
}

lassign [tie_both $tie_wide] wide not_wide
foreach row $tie_rebuilds {
  lassign $row parent greater_list ranks
  set above {}
  set below {}
  foreach greater $greater_list {
    set net [tie_net]
    tie_rule $greater 0 $net
    lappend above $net
    set inverse [tie_net]
    tie_gate INVx1_ASAP7_75t_L [list A $net Y $inverse]
    lappend below $inverse
  }
  lassign $above minus2 minus1 zero plus1 plus2
  lassign $below not_minus2 not_minus1 not_zero not_plus1 not_plus2
  set counts [list \
    [tie_count $minus2 $minus1 $zero] \
    [tie_count $not_minus2 $zero $plus1] \
    [tie_count $not_minus1 $not_zero $plus2] \
    [tie_count $not_zero $not_plus1 $not_plus2]]

  foreach entry $ranks {
    lassign $entry child bit nets
    set wide_value [lindex $counts $child $bit]
    set first 1
    foreach rank_net $nets {
      lassign $rank_net name inverted
      set net [tie_find $name]
      tie_take $net
      set output [expr {$inverted ? [tie_net] : $net}]
      if {$bit == 0 && $child in {1 2}} {
        set narrow [expr {$child == 1 ? $zero : $not_zero}]
        tie_gate AO22x1_ASAP7_75t_L [list A1 $wide A2 $wide_value B1 $not_wide B2 $narrow Y $output]
      } else {
        tie_gate AND2x2_ASAP7_75t_L [list A $wide B $wide_value Y $output]
      }
      if {$inverted} {
        tie_gate INVx1_ASAP7_75t_L [list A $output Y $net]
      }
    }
  }
}

# Merge order
# Each parent gets the gates of eco/tiebreak_cells.tcl. The QN pins of
# enum_rank keep the distance ranks on new nets, and their old nets, which
# the merge counts and the first-child select read, carry the inverse of the
# order instead. Their scan-path loads (SI pins, and buffers that drive only
# them) move with the flop to the new net, since the chains run from QN
# to SI. The D pins of merge_first then take the first child by distance
# again, so that a decision-feedback level picks as before.
set tree_flops {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_tree\.(enum_metric|enum_rank|enum_live|merge_first)\[(\d+)\]\$} $name -> register bit]} {
    dict set tree_flops $register/$bit $inst
  }
}

# Whether a load of an enum_rank QN net is on the scan path: the SI pin of
# a flop, or a buffer or inverter whose loads are all on it (a scan_out port
# counts as such a load). "mixed" is a buffer that feeds both kinds.
proc scan_kind {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential]} {
    return [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan" : "data"}]
  }
  set inputs 0
  set outputs {}
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal]} {
      lappend outputs $other
    } elseif {[$other isInputSignal]} {
      incr inputs
    }
  }
  if {$inputs != 1 || [llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
    return data
  }
  set net [[lindex $outputs 0] getNet]
  set kinds {}
  foreach bterm [$net getBTerms] {
    lappend kinds [expr {[string match scan_out* [$bterm getName]] ? "scan" : "data"}]
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} { lappend kinds [scan_kind $load] }
  }
  set kinds [lsort -unique $kinds]
  if {[llength $kinds] == 1} { return [lindex $kinds 0] }
  return mixed
}

proc tree_pin {register bit pin} {
  global tree_flops
  if {![dict exists $tree_flops $register/$bit]} {
    error "eco: no flop of u_tree.$register\[$bit\]"
  }
  set flop [dict get $tree_flops $register/$bit]
  if {[[$flop findITerm $pin] getNet] eq "NULL"} {
    error "eco: $pin of u_tree.$register\[$bit\] is not connected"
  }
  return [$flop findITerm $pin]
}

source eco/tiebreak_cells.tcl
set scan_moved 0
for {set parent 0} {$parent < [llength $tie_rebuilds]} {incr parent} {
  set ports {}
  for {set bit 0} {$bit < 60} {incr bit} {
    dict set ports "metric_qn\[$bit\]" [[tree_pin enum_metric [expr {60 * $parent + $bit}] QN] getNet]
  }
  for {set child 0} {$child < 4} {incr child} {
    dict set ports "live_qn\[$child\]" [[tree_pin enum_live [expr {4 * $parent + $child}] QN] getNet]
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    set pin [tree_pin enum_rank [expr {8 * $parent + $bit}] QN]
    set order [$pin getNet]
    set distance [eco_net "u_tree_order.parent${parent}_distance$bit"]
    eco_connect [$pin getInst] QN $distance
    # The scan path stays on the flop's own QN: only the merge and the
    # first-child select read the order.
    if {[$order getBTermCount] > 0} {
      error "eco: the QN net of u_tree.enum_rank\[[expr {8 * $parent + $bit}]\] reaches a port"
    }
    set scan_loads {}
    foreach load [$order getITerms] {
      if {![$load isInputSignal]} continue
      set kind [scan_kind $load]
      if {$kind eq "mixed"} {
        error "eco: [[$load getInst] getName] carries u_tree.enum_rank\[[expr {8 * $parent + $bit}]\] to the scan path and to logic"
      }
      if {$kind eq "scan"} { lappend scan_loads $load }
    }
    foreach load $scan_loads {
      eco_connect [$load getInst] [[$load getMTerm] getName] $distance
      incr scan_moved
    }
    dict set ports "distance_rank_qn\[$bit\]" $distance
    dict set ports "order_qn\[$bit\]" $order
  }
  for {set child 0} {$child < 4} {incr child} {
    set pin [tree_pin merge_first [expr {4 * $parent + $child}] D]
    set old [$pin getNet]
    set first [eco_net "u_tree_order.parent${parent}_first$child"]
    eco_connect [$pin getInst] D $first
    set driver [eco_driver $old]
    if {$driver ne "NULL" && [$old getITermCount] == 1 && [$old getBTermCount] == 0} {
      lappend detached [[$driver getInst] getName]
    }
    dict set ports "first\[$child\]" $first
  }

  foreach gate $order_gates {
    lassign $gate number master pins
    set nets {}
    foreach {pin reference} $pins {
      set colon [string first : $reference]
      set kind [string range $reference 0 [expr {$colon - 1}]]
      set name [string range $reference [expr {$colon + 1}] end]
      if {$kind eq "port"} {
        if {![dict exists $ports $name]} {
          error "eco: no database net for port $name of the sibling order"
        }
        lappend nets $pin [dict get $ports $name]
      } else {
        lappend nets $pin [eco_net "u_tree_order.parent${parent}_net$name"]
      }
    }
    lappend gates [[eco_cell "u_tree_order.parent${parent}_$number" $master $nets] getName]
  }
}

# Dead logic
# Gates whose outputs no longer reach anything are removed, back through
# their inputs.
puts "eco: $scan_moved scan-path loads kept on the distance ranks"
set removed_gates 0
set dead_nets {}
set pending $detached
while {[llength $pending]} {
  set inst [$block findInst [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  if {$inst eq "NULL" || ![dict exists $eco_start [$inst getName]]} continue
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getITermCount] > 1 || [$net getBTermCount] > 0} { set used 1 }
  }
  if {$used} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal]} {
      lappend dead_nets [$iterm getNet]
    } else {
      lappend inputs [$iterm getNet]
      dict set eco_touched [$iterm getNet] 1
    }
  }
  lappend eco_removed [$inst getName]
  eco_destroy $inst
  incr removed_gates
  foreach net $inputs {
    set driver [eco_driver $net]
    if {$driver ne "NULL"} { lappend pending [[$driver getInst] getName] }
  }
}
foreach net [lsort -unique $dead_nets] {
  if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
    dict unset eco_touched $net
    odb::dbNet_destroy $net
  }
}
# New gates that nothing reads (an unused inverter of flat or wide) go
# again.
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach name $gates {
    set inst [$block findInst $name]
    set output [[$inst findITerm Y] getNet]
    if {[$output getITermCount] == 1 && [$output getBTermCount] == 0} {
      dict unset eco_touched $output
      eco_destroy $inst
      odb::dbNet_destroy $output
      set changed 1
    } else {
      lappend kept $name
    }
  }
  set gates $kept
}
set gates [lmap name $gates {$block findInst $name}]
puts "eco: [llength $gates] gates added, $removed_gates gates of the base revision removed"

eco_place $gates
eco_legalize
eco_summary tiebreak
# On a second run after DRT-1231 (root Makefile), the pins without an access
# point come in ECO_REROUTE_FILE, one a line as the router printed them, and
# their nets are routed afresh.
set reroute {}
if {[info exists ::env(ECO_REROUTE_FILE)]} {
  set file [open $::env(ECO_REROUTE_FILE)]
  foreach line [split [read -nonewline $file] \n] {
    if {[string trim $line] ne ""} { lappend reroute [string trim $line] }
  }
  close $file
  puts "eco: [llength $reroute] pins from $::env(ECO_REROUTE_FILE)"
}
eco_route $reroute
eco_write
