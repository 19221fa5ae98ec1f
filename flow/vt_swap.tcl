# Threshold-voltage swap on the routed database
set start_time [clock seconds]
set ::clock_tree_built 1
source flow/load.tcl

# Setup is judged at SS and hold at FF and TT, so all three must be loaded.
foreach corner {slow fast typical} {
  if {$corner ni $::env(CORNERS)} {
    error "vt_swap: corner $corner is not loaded (CORNERS is $::env(CORNERS))"
  }
}
load_stage $::env(OUT)/route.odb
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(OUT)/reports

# Extracted parasitics
# The SPEF comes from flow/extract.tcl, run before this script on the same
# database, since extraction in this session would rewrite the wires that
# are saved below.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OUT)/route.spef
}
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set typical [sta::find_scene typical]
set test_pins [get_ports {scan_en test_mode}]

# A driver without parasitics would be timed with no wire, which flatters
# hold, so the stage stops on any that has a load, and on a corner with
# nothing timed. Outputs left open are listed as well and pass.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "vt_swap: no count of unannotated drivers in the parasitics report: $annotation"
}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  if {[regexp {^(.*)/([^/]+)$} $name -> inst_name term_name]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $term_name]}]
  } else {
    set term [$block findBTerm $name]
  }
  set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
  if {$term eq "NULL" || ($net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1)} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "vt_swap: [llength $unannotated] drivers with loads have no parasitics in route.spef, such as [lrange $unannotated 0 4]"
}
foreach corner {slow fast typical} {
  foreach min_max {max min} {
    if {abs([sta::worst_slack_scene [sta::find_scene $corner] $min_max]) > 1e-6} {
      error "vt_swap: no $min_max path is timed at corner $corner"
    }
  }
}

# Size, site, pin shapes and metal blockages of a master
proc master_shape {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend boxes [list [expr {$layer eq "NULL" ? "via" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [lsort $boxes]]
  }
  set blockages {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend blockages [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [list [$master getWidth] [$master getHeight] [[$master getSite] getName] [lsort -index 0 $pins] [lsort $blockages]]
}

proc same_shape {from to} {
  global shapes
  foreach master [list $from $to] {
    if {![dict exists $shapes $master]} {
      dict set shapes $master [master_shape $master]
    }
  }
  return [expr {[dict get $shapes $from] eq [dict get $shapes $to]}]
}
set shapes {}

# Every swap, the search's and the undoing ones, goes through here.
proc swap_cell {inst master} {
  set from [$inst getMaster]
  if {![same_shape $from $master]} {
    error "vt_swap: [$inst getName] would change from [$from getName] to [$master getName], whose size or pins differ"
  }
  $inst swapMaster $master
}

# Cells left alone
# Clock tree cells drive the clock nets. Flops and clock gates keep their
# flavour in the setup search, because their clock pins load the frozen
# tree. Only the hold step below may give the flops at the ends of a hold
# path a slower flavour, whose clock pin loads the tree by 4% less. Macros, fill, taps
# and ties are not of class CORE.
set clock_cells {}
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets $net 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_cells [$iterm getInst] 1
    }
  }
}

proc kept {inst master} {
  global clock_cells
  return [expr {[$master getType] ne "CORE" || [$master isSequential] || [dict exists $clock_cells $inst]}]
}

# SLVT twin of a movable LVT or RVT cell, or nothing
proc twin {inst} {
  global db
  if {[kept $inst [$inst getMaster]] || ![regexp {^(.*_ASAP7_75t)_(L|R)$} [[$inst getMaster] getName] -> stem]} {
    return ""
  }
  set master [$db findMaster ${stem}_SL]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# Cells by flavour, counted as the stage reports count them
proc flavours {} {
  set count {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr count $flavour
    }
  }
  return $count
}

proc progress {text} {
  global start_time
  puts "vt_swap: $text, [expr {[clock seconds] - $start_time}] s"
}

proc in_ps {time} {
  return [format %.1f [sta::time_sta_ui $time]]
}

# Setup at SS in the functional mode: WNS, TNS and failing endpoints
proc setup_figures {} {
  global slow
  set failing [llength [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
  return [list [in_ps [sta::worst_slack_scene $slow max]] [in_ps [sta::total_negative_slack_scene_cmd $slow max]] $failing]
}

# Worst hold slack by endpoint, every corner, up to the given slack in ps.
# The paths are read to the end before any other timing query, which would
# free them.
proc hold_slacks {limit} {
  set slacks {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1] {
    dict set slacks [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]
  }
  return $slacks
}

# Hold endpoints at FF and TT under the given slack in ps
proc hold_count {limit} {
  set count {}
  foreach corner {fast typical} {
    dict set count $corner [llength [find_timing_paths -path_delay min -scenes $corner -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1]]
  }
  return $count
}

# Slower flavour of the same size and pins, or nothing
proc slower {inst} {
  global db clock_cells
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [dict exists $clock_cells $inst] || ![regexp {^(.*_ASAP7_75t)_(SL|L)$} [$master getName] -> stem flavour]} {
    return ""
  }
  set next [$db findMaster ${stem}_[dict get {SL L L R} $flavour]]
  if {$next eq "NULL" || ![same_shape $master $next]} {
    return ""
  }
  return $next
}

# Inputs or outputs of a cell that carry data
proc data_pins {inst direction} {
  global clock_nets
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $clock_nets $net]} continue
    if {($direction eq "out") != [$iterm isOutputSignal]} continue
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    # The database's names carry the netlist's escapes (bank_write\[962\]),
    # which the timer's path names share, so the name is looked up as it
    # stands and not as a pattern.
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "vt_swap: the timer has no pin $name"
    }
    lappend pins $pin
  }
  return $pins
}

# Worst slack of the given pins in ps, at any corner. Unconstrained pins
# do not count.
proc least_slack {pins property} {
  set slack 1e30
  foreach pin $pins {
    set value [get_property $pin $property]
    if {[string is double -strict $value]} {
      set slack [expr {min($slack, $value)}]
    }
  }
  return $slack
}

# Setup slack through a cell, which for a flop includes its own inputs
proc setup_through {inst} {
  return [least_slack [concat [data_pins $inst in] [data_pins $inst out]] slack_max]
}

# Worst hold slack at an endpoint at FF and TT, in ps
proc hold_at {pin} {
  set slack 1e30
  foreach path_end [find_timing_paths -to $pin -path_delay min -scenes {fast typical} -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {min($slack, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $slack
}

# Endpoints under the hold margin at FF and TT, worst first, each with its
# slack, the cells between the flops on its worst path and the flops at
# either end
proc hold_paths {} {
  global clock_cells
  set found {}
  foreach path_end [find_timing_paths -path_delay min -scenes {fast typical} -slack_max $::env(VT_HOLD_MARGIN) -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {[dict exists $found $pin] && [lindex [dict get $found $pin] 0] <= $slack} continue
    set cells {}
    set flop ""
    foreach path_pin [[$path_end path] pins] {
      if {![sta::Pin_is_driver $path_pin] || [sta::Pin_is_top_level_port $path_pin]} continue
      set inst [sta::sta_to_db_inst [sta::Pin_instance $path_pin]]
      if {[dict exists $clock_cells $inst]} continue
      if {[[$inst getMaster] isSequential]} {
        set flop $inst
      } else {
        lappend cells $inst
      }
    }
    set flops [expr {$flop eq "" ? "" : [list $flop]}]
    if {![sta::Pin_is_top_level_port $pin]} {
      set capture [sta::sta_to_db_inst [sta::Pin_instance $pin]]
      if {[[$capture getMaster] isSequential] && ![dict exists $clock_cells $capture]} {
        lappend flops $capture
      }
    }
    dict set found $pin [list $slack $pin $cells $flops]
  }
  return [lsort -real -index 0 [dict values $found]]
}

# Figures before
progress "route.odb and its parasitics read"
set original {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}
set flavours_before [flavours]
set cells [tcl::mathop::+ {*}[dict values $flavours_before]]
set slvt_limit [expr {int($::env(SLVT_LIMIT) * $cells / 100.0)}]
set setup_before [setup_figures]
progress "setup at SS before: wns [lindex $setup_before 0] ps, tns [lindex $setup_before 1] ps, [lindex $setup_before 2] failing endpoints"
set hold_fast_before [in_ps [sta::worst_slack_scene $fast min]]
set hold_typical_before [in_ps [sta::worst_slack_scene $typical min]]

# Hold is judged with the test pins free, as the repair stages leave them,
# so that the chain links of shift are timed as well. Endpoints that are
# not listed had at least 50 ps.
unset_case_analysis $test_pins
set hold_before [hold_slacks 50]
set hold_free_before [list [in_ps [sta::worst_slack_scene $fast min]] [in_ps [sta::worst_slack_scene $slow min]] [in_ps [sta::worst_slack_scene $typical min]]]
set failing_before [hold_count 0]
set under_margin_before [hold_count $::env(VT_HOLD_MARGIN)]
set_case_analysis 0 $test_pins
progress "hold before, test pins free: [dict size $hold_before] endpoints under 50 ps"

# Setup search
# Each round swaps every LVT and RVT cell on the worst VT_SWAP_PATHS paths
# of each failing endpoint at SS, worst slack first while the SLVT limit
# leaves room. It stops when a round gains less than VT_SWAP_GAIN ps of WNS.
set swapped {}
set slvt [dict get $flavours_before SL]
set best [sta::worst_slack_scene $slow max]
set rounds 0
while {$rounds < $::env(VT_SWAP_ROUNDS)} {
  incr rounds
  set worst_on {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 1000000 -endpoint_path_count $::env(VT_SWAP_PATHS)] {
    set slack [$path_end slack]
    foreach pin [[$path_end path] pins] {
      if {![sta::Pin_is_driver $pin] || [sta::Pin_is_top_level_port $pin]} continue
      set inst [sta::sta_to_db_inst [sta::Pin_instance $pin]]
      if {![dict exists $worst_on $inst] || $slack < [dict get $worst_on $inst]} {
        dict set worst_on $inst $slack
      }
    }
  }
  set ranked {}
  dict for {inst slack} $worst_on {
    set master [twin $inst]
    if {$master ne ""} {
      lappend ranked [list $slack $inst $master]
    }
  }
  set room [expr {$slvt_limit - $slvt}]
  if {![llength $ranked] || $room <= 0} {
    progress "round $rounds, [llength $ranked] candidates, room for $room"
    break
  }
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$room - 1}]] {
    lassign $entry slack inst master
    dict set swapped $inst [$inst getMaster]
    swap_cell $inst $master
    incr slvt
  }
  set wns [sta::worst_slack_scene $slow max]
  progress "round $rounds, [dict size $swapped] cells swapped, setup wns [in_ps $wns] ps"
  if {[sta::time_sta_ui [expr {$wns - $best}]] < $::env(VT_SWAP_GAIN)} break
  set best $wns
}
set searched [dict size $swapped]

# Hold
# An endpoint misses hold anew when it met hold before and fails now, or
# failed before and fails by more than 0.05 ps now, which leaves out
# rounding. Each such endpoint undoes the swaps on its worst path and on
# the loads of that path's nets, which change its delay as well, until no
# endpoint is left.
unset_case_analysis $test_pins
proc new_misses {} {
  global hold_before
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [$path_end pin]]
    set slack [sta::time_sta_ui [$path_end slack]]
    set before [expr {[dict exists $hold_before $endpoint] ? [dict get $hold_before $endpoint] : 50.0}]
    if {$before < 0 ? $slack >= $before - 0.05 : $slack >= 0} continue
    set nearby {}
    foreach pin [[$path_end path] pins] {
      if {![sta::Pin_is_driver $pin] || [sta::Pin_is_top_level_port $pin]} continue
      set inst [sta::sta_to_db_inst [sta::Pin_instance $pin]]
      lappend nearby $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        foreach load [$net getITerms] {
          lappend nearby [$load getInst]
        }
      }
    }
    lappend misses [list $endpoint $slack $nearby]
  }
  return $misses
}
set undone 0
while {[llength [set misses [new_misses]]]} {
  set undo {}
  foreach miss $misses {
    foreach inst [lindex $miss 2] {
      if {[dict exists $swapped $inst]} {
        dict set undo $inst 1
      }
    }
  }
  if {![dict size $undo]} break
  foreach inst [dict keys $undo] {
    swap_cell $inst [dict get $swapped $inst]
    dict unset swapped $inst
    incr undone
  }
  progress "[llength $misses] hold endpoints worse than before, $undone swaps undone"
}
if {[llength $misses]} {
  foreach miss [lrange $misses 0 19] {
    lassign $miss endpoint slack
    set before [expr {[dict exists $hold_before $endpoint] ? [format %.1f [dict get $hold_before $endpoint]] : "over 50"}]
    puts "vt_swap: hold at $endpoint [format %.1f $slack] ps, before $before ps"
  }
  error "vt_swap: [llength $misses] hold endpoints are worse than before the swaps, with no swapped cell near their worst paths"
}

# Slew step
# Extraction finds slews over the limit that the late repair's estimate
# on global routes did not see (run so11p on p11: 141 pins at SS, worst
# 375 ps against 320, on nets whose drivers are mostly LVT). Without new
# cells or wires, the driver of each such net gets the next faster flavour
# of its footprint (RVT to LVT, LVT to SLVT, within the SLVT limit). A swap
# is kept only if the worst slew on the driven net falls by more than
# rounding, no pin on the driver's input nets goes over the limit anew or
# further (a faster cell's inputs load more), and the hold slack at the
# driver's outputs stays at least VT_HOLD_MARGIN or does not fall. Rounds
# go on while one keeps a swap; each kept swap makes a cell faster, so they
# end. Flops, clock cells and the other cells that the search leaves alone
# keep their flavour. The hold step below keeps each net it slows within
# the limit.
set slew_limit $::env(VT_SLEW_LIMIT)

# Pins over the slew limit in any loaded corner, each with its worst slew
# in ps. Every line of the report must read as a pin, a header or a rule,
# and every limit must be the one that the step works to.
proc slew_violators {} {
  global slew_limit
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} continue
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line -> name limit slew slack]} {
      error "vt_swap: unread line in the slew report: $line"
    }
    if {abs($limit - $slew_limit) > 0.01} {
      error "vt_swap: $name has a slew limit of $limit ps, not the $slew_limit ps that VT_SLEW_LIMIT gives"
    }
    if {![dict exists $pins $name] || [dict get $pins $name] < $slew} {
      dict set pins $name $slew
    }
  }
  return $pins
}

# Worst slew in ps on the pins of the given nets
proc net_slew {nets} {
  set worst 0.0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL"} continue
      set value [get_property $pin slew_max]
      if {[string is double -strict $value]} {
        set worst [expr {max($worst, $value)}]
      }
    }
  }
  return $worst
}

proc cell_nets {inst direction} {
  global clock_nets
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $clock_nets $net]} continue
    if {($direction eq "out") == [$iterm isOutputSignal]} {
      lappend nets $net
    }
  }
  return $nets
}

# Next faster flavour of the same size and pins, or nothing
proc faster {inst} {
  global db
  set master [$inst getMaster]
  if {[kept $inst $master] || ![regexp {^(.*_ASAP7_75t)_(R|L)$} [$master getName] -> stem flavour]} {
    return ""
  }
  set next [$db findMaster ${stem}_[dict get {R L L SL} $flavour]]
  if {$next eq "NULL" || ![same_shape $master $next]} {
    return ""
  }
  return $next
}

set slew_start [slew_violators]
set slew_swapped {}
set slew_kept 0
set slew_undone 0
set slew_rounds 0
set slew_refused {}
progress "slew step: [dict size $slew_start] pins over $slew_limit ps"
while 1 {
  incr slew_rounds
  set kept_before $slew_kept
  set drivers {}
  dict for {name slew} [slew_violators] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "vt_swap: the timer has no pin $name from its own slew report"
    }
    if {[sta::Pin_is_top_level_port $pin]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    dict set drivers [$driver getInst] 1
  }
  foreach inst [dict keys $drivers] {
    if {[dict exists $slew_refused $inst]} continue
    set master [faster $inst]
    if {$master eq ""} continue
    set to_slvt [string match *_SL [$master getName]]
    if {$to_slvt && $slvt >= $slvt_limit} continue
    set outputs [cell_nets $inst out]
    set inputs [cell_nets $inst in]
    set out_before [net_slew $outputs]
    set in_before [net_slew $inputs]
    set hold_before_swap [least_slack [data_pins $inst out] slack_min]
    set was [$inst getMaster]
    swap_cell $inst $master
    set out_after [net_slew $outputs]
    set in_after [net_slew $inputs]
    set hold_after_swap [least_slack [data_pins $inst out] slack_min]
    if {$out_after >= $out_before - 0.05 \
        || ($in_after > $slew_limit && $in_after > $in_before + 0.05) \
        || ($hold_after_swap < $::env(VT_HOLD_MARGIN) && $hold_after_swap < $hold_before_swap)} {
      swap_cell $inst $was
      dict set slew_refused $inst 1
      incr slew_undone
      continue
    }
    if {![dict exists $slew_swapped $inst]} {
      dict set slew_swapped $inst $was
    }
    if {$to_slvt} {
      incr slvt
    }
    incr slew_kept
  }
  progress "slew round $slew_rounds: $slew_kept swaps kept, $slew_undone undone"
  if {$slew_kept == $kept_before} break
}
set slew_end [slew_violators]
progress "slew step: [dict size $slew_end] pins over $slew_limit ps"

# Hold step
# Extraction loses hold slack that the late repair saw on global routes,
# mostly on scan links, and a hold buffer would need a new detailed route.
# So each endpoint under VT_HOLD_MARGIN at FF or TT, test pins still free,
# gets slower flavours on its worst hold path. The cells between the flops
# go first, those with the most setup slack first. Then comes the
# launching flop, whose output feeds functional paths as well, and last
# the capturing flop, whose hold time at SI is about 3 ps lower at FF in
# RVT than in LVT. A swap is undone unless the endpoint gains more than
# rounding, the setup slack through the cell at SS stays at least
# VT_HOLD_SETUP_MARGIN and the hold slack at the cell's own inputs does
# not fall below the margin. An undone swap is not tried again. Rounds go
# on until one keeps no swap, and each kept swap makes a cell slower, so
# they end.
set margin $::env(VT_HOLD_MARGIN)
set setup_margin $::env(VT_HOLD_SETUP_MARGIN)
set hold_swapped {}
set refused {}
set hold_kept 0
set hold_undone 0
set hold_rounds 0
set under_margin_start [hold_count $margin]
progress "hold step: [dict get $under_margin_start fast] endpoints under $margin ps at FF, [dict get $under_margin_start typical] at TT"
while 1 {
  incr hold_rounds
  set hold_misses [hold_paths]
  set kept_before $hold_kept
  foreach miss $hold_misses {
    lassign $miss slack pin path_cells flops
    set slack [hold_at $pin]
    if {$slack >= $margin} continue

    set ranked {}
    foreach inst $path_cells {
      if {[slower $inst] ne ""} {
        lappend ranked [list [setup_through $inst] $inst]
      }
    }
    set order [concat [lmap entry [lsort -real -decreasing -index 0 $ranked] {lindex $entry 1}] $flops]

    foreach inst $order {
      set master [slower $inst]
      if {$master eq "" || [dict exists $refused $inst $master] || [setup_through $inst] < $setup_margin} continue
      set inputs_before [least_slack [data_pins $inst in] slack_min]
      set outputs [cell_nets $inst out]
      set slew_before [net_slew $outputs]
      set was [$inst getMaster]
      swap_cell $inst $master
      set now [hold_at $pin]
      set inputs_after [least_slack [data_pins $inst in] slack_min]
      set slew_after [net_slew $outputs]
      if {$now <= $slack + 0.05 || [setup_through $inst] < $setup_margin || ($inputs_after < $inputs_before && $inputs_after < $margin)
          || ($slew_after > $slew_limit && $slew_after > $slew_before + 0.05)} {
        swap_cell $inst $was
        dict set refused $inst $master 1
        incr hold_undone
        continue
      }
      if {![dict exists $hold_swapped $inst]} {
        dict set hold_swapped $inst $was
      }
      incr hold_kept
      set slack $now
      if {$slack >= $margin} break
    }
  }
  progress "hold round $hold_rounds: [llength $hold_misses] endpoints under $margin ps, $hold_kept swaps kept, $hold_undone undone"
  if {$hold_kept == $kept_before} break
}
set hold_flops 0
dict for {inst was} $hold_swapped {
  incr hold_flops [$was isSequential]
}

set hold_free_after [list [in_ps [sta::worst_slack_scene $fast min]] [in_ps [sta::worst_slack_scene $slow min]] [in_ps [sta::worst_slack_scene $typical min]]]
set failing_after [hold_count 0]
set under_margin_after [hold_count $margin]
set_case_analysis 0 $test_pins

# Every change is a swap between twins
# Nothing is added, removed or moved, cells left alone keep their master
# (but for the flops of the hold step), and a changed master is a
# flavour of the old one with its size and pins.
set faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original $name]} {
    lappend faults "$name added"
    continue
  }
  lassign [dict get $original $name] master location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend faults "$name moved"
  }
  set now [$inst getMaster]
  if {[$now getName] eq $master} continue
  set was [$db findMaster $master]
  if {[regsub {_(L|R|SL)$} $master ""] ne [regsub {_(L|R|SL)$} [$now getName] ""] || ![same_shape $was $now]} {
    lappend faults "$name changed from $master to [$now getName]"
  }
  set hold_flop [expr {[dict exists $hold_swapped $inst] && [$was getType] eq "CORE" && [$was isSequential] && ![dict exists $clock_cells $inst]}]
  if {[kept $inst $was] && !$hold_flop} {
    lappend faults "$name is left alone by the stage but changed from $master"
  }
}
if {[llength [$block getInsts]] != [dict size $original]} {
  lappend faults "[expr {[dict size $original] - [llength [$block getInsts]]}] cells removed"
}
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "vt_swap: $fault"
  }
  error "vt_swap: [llength $faults] changes other than swaps between twins"
}

save_stage vt_swap

# Report
set setup_after [setup_figures]
set hold_fast_after [in_ps [sta::worst_slack_scene $fast min]]
set hold_typical_after [in_ps [sta::worst_slack_scene $typical min]]
set flavours_after [flavours]
set file [open $reports/vt_swap.txt w]
puts $file "vt_swap on route.odb with its extracted parasitics (route.spef), SS, FF and TT corners"
puts $file "swaps [dict size $swapped]: $searched in $rounds rounds on setup paths at SS, $undone undone for hold"
puts $file "hold step: [dict size $hold_swapped] cells slower ([expr {[dict size $hold_swapped] - $hold_flops}] between flops, $hold_flops flops) in $hold_rounds rounds, $hold_kept swaps kept, $hold_undone tried and undone"
puts $file "hold step: [dict get $under_margin_start fast] endpoints under $margin ps at FF and [dict get $under_margin_start typical] at TT at its start, test pins free; setup margin $setup_margin ps at SS"
puts $file "slew step: [dict size $slew_swapped] drivers faster in $slew_rounds rounds, $slew_kept swaps kept, $slew_undone tried and undone; limit $slew_limit ps"
puts $file "SLVT limit $::env(SLVT_LIMIT) % of $cells cells, $slvt_limit cells"
puts $file ""
puts $file [format "%-44s %10s %10s" figure before after]
puts $file [format "%-44s %10d %10d" "SLVT cells" [dict get $flavours_before SL] [dict get $flavours_after SL]]
puts $file [format "%-44s %10.1f %10.1f" "SLVT share (%)" [expr {100.0 * [dict get $flavours_before SL] / $cells}] [expr {100.0 * [dict get $flavours_after SL] / $cells}]]
set slew_final [slew_violators]
set worst_slew [expr {[dict size $slew_final] ? [tcl::mathfunc::max {*}[dict values $slew_final]] : "none"}]
puts $file [format "%-44s %10d %10d" "pins over the slew limit, any corner" [dict size $slew_start] [dict size $slew_final]]
puts $file [format "%-44s %10d %10s" "pins over the limit, after the slew step" [dict size $slew_start] [dict size $slew_end]]
puts $file [format "%-44s %10s %10s" "worst slew over the limit (ps)" [expr {[dict size $slew_start] ? [tcl::mathfunc::max {*}[dict values $slew_start]] : "none"}] $worst_slew]
puts $file [format "%-44s %10s %10s" "setup WNS at SS (ps)" [lindex $setup_before 0] [lindex $setup_after 0]]
puts $file [format "%-44s %10s %10s" "setup TNS at SS (ps)" [lindex $setup_before 1] [lindex $setup_after 1]]
puts $file [format "%-44s %10s %10s" "setup failing endpoints at SS" [lindex $setup_before 2] [lindex $setup_after 2]]
puts $file [format "%-44s %10s %10s" "hold WNS at FF (ps)" $hold_fast_before $hold_fast_after]
puts $file [format "%-44s %10s %10s" "hold WNS at FF, test pins free (ps)" [lindex $hold_free_before 0] [lindex $hold_free_after 0]]
puts $file [format "%-44s %10s %10s" "hold WNS at SS, test pins free (ps)" [lindex $hold_free_before 1] [lindex $hold_free_after 1]]
puts $file [format "%-44s %10s %10s" "hold WNS at TT (ps)" $hold_typical_before $hold_typical_after]
puts $file [format "%-44s %10s %10s" "hold WNS at TT, test pins free (ps)" [lindex $hold_free_before 2] [lindex $hold_free_after 2]]
foreach corner {fast typical} {
  set label [dict get {fast FF typical TT} $corner]
  puts $file [format "%-44s %10d %10d" "hold failing endpoints at $label, pins free" [dict get $failing_before $corner] [dict get $failing_after $corner]]
  puts $file [format "%-44s %10d %10d" "hold endpoints under $margin ps at $label, pins free" [dict get $under_margin_before $corner] [dict get $under_margin_after $corner]]
}
puts $file ""
puts $file "runtime [expr {[clock seconds] - $start_time}] s on $::env(NUM_CORES) threads, not counting the extraction (logs/route_extract.log)"
close $file
