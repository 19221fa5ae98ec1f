# ECO 2 on ECO 1's database (eco/tiebreak.patch). In every midpoint
# comparison the base rule (e >= m) | flat becomes (e > m) & ~flat, and each
# parent's ranks come from a copy of the synthesized mdet_tree_order
# (eco/tiebreak_cells.tcl), which on a search level puts the lower symbol
# first wherever two siblings have equal metrics.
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

# The new rule, e > m and not flat, into a given net. greater is the
# comparison's net and whether it is inverted.
proc tie_rule {greater output} {
  global flat not_flat
  lassign $greater name inverted
  set net [tie_find $name]
  if {!$inverted} {
    tie_gate AND2x2_ASAP7_75t_L [list A $net B $not_flat Y $output]
  } else {
    tie_gate NOR2x1_ASAP7_75t_L [list A $net B $flat Y $output]
  }
}

# Flops of the stage 1 register by name, escapes left out
set tree_flops {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_tree\.(enum_metric|enum_rank)\[(\d+)\]\$} $name -> register bit]} {
    dict set tree_flops $register/$bit $inst
  } elseif {[regexp {^u_tree\.enum_search\$} $name]} {
    dict set tree_flops enum_search $inst
  }
}

proc tree_flop {key} {
  global tree_flops
  if {![dict exists $tree_flops $key]} {
    error "eco: no flop of u_tree.$key"
  }
  return [dict get $tree_flops $key]
}

# The D pins carry the registers' next values: enum_search takes loop_search
# and enum_metric the child metrics.
set search [[[tree_flop enum_search] findITerm D] getNet]

# Rebuilt ranks
# Each parent gets the gates of mdet_tree_order. Its inputs are the new
# midpoint bits, wide, search and the child metrics at the D pins of
# enum_metric, and its outputs take over the D pins of enum_rank. The base
# rule's rank logic is left without loads and goes below.
source eco/tiebreak_cells.tcl
lassign [tie_both $tie_wide] wide
foreach row $tie_rebuilds {
  lassign $row parent greater_list
  set ports [dict create wide $wide search $search]
  set index 0
  foreach greater $greater_list {
    set net [tie_net]
    tie_rule $greater $net
    dict set ports "above\[$index\]" $net
    incr index
  }
  for {set bit 0} {$bit < 60} {incr bit} {
    set flop [tree_flop enum_metric/[expr {60 * $parent + $bit}]]
    dict set ports "metric\[$bit\]" [[$flop findITerm D] getNet]
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    set flop [tree_flop enum_rank/[expr {8 * $parent + $bit}]]
    set old [[$flop findITerm D] getNet]
    set new [eco_net "u_tree_order.parent${parent}_rank$bit"]
    eco_connect $flop D $new
    set driver [eco_driver $old]
    if {$driver ne "NULL" && [$old getITermCount] == 1 && [$old getBTermCount] == 0} {
      lappend detached [[$driver getInst] getName]
    }
    dict set ports "rank\[$bit\]" $new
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
          error "eco: no database net for port $name of mdet_tree_order"
        }
        lappend nets $pin [dict get $ports $name]
      } else {
        lappend nets $pin [eco_net "u_tree_order.parent${parent}_net$name"]
      }
    }
    set inst [eco_cell "u_tree_order.parent${parent}_$number" $master $nets]
    lappend gates [$inst getName]
  }
}

# Dead logic
# Gates whose outputs no longer reach anything are removed, back through
# their inputs.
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
    set output [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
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
puts "eco: [llength $gates] gates added, $removed_gates gates of the base rule removed"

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
