# Shared by every OpenROAD stage: kit views, corners, the stage's input
# database, the functional constraints and the reports.

# The kit's Liberty has timing groups on some output pins, which OpenSTA
# warns about on every read.
proc read_views {} {
  suppress_message STA 1212
  set corners $::env(CORNERS)
  define_corners {*}$corners
  foreach corner $corners {
    set libs $::env([dict get {slow SLOW_LIBS fast FAST_LIBS typical TYPICAL_LIBS} $corner])
    foreach lib [concat $libs $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_stage {database} {
  read_views
  read_db $database
  read_sdc $::env(SDC_FUNC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# ECO room
# The cells of the two ECO sites keep free sites on either side at every
# legalization, so each ECO finds room next to the logic it changes.
# ECO_ROOM pairs a cell name pattern with its padding in sites. An ECO
# script releases the room by placing with the padding at zero.
proc keep_eco_room {} {
  set count 0
  foreach entry $::env(ECO_ROOM) {
    lassign [split $entry :] pattern sites
    set cells [get_cells -quiet $pattern]
    if {[llength $cells]} {
      set_placement_padding -instances $cells -left $sites -right $sites
    }
    incr count [llength $cells]
  }
  return $count
}

# Free area around each ECO site: the bounding box of the pattern's cells
# less the cells placed in it
proc report_eco_room {file} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set out [open $file w]
  puts $out [format "%-28s %6s %-36s %10s %10s" pattern cells "box (um)" "free um2" "free %"]
  foreach entry $::env(ECO_ROOM) {
    lassign [split $entry :] pattern sites
    set insts [lmap cell [get_cells -quiet $pattern] {sta::sta_to_db_inst $cell}]
    if {![llength $insts]} {
      puts $out [format "%-28s %6d" $pattern 0]
      continue
    }
    set xs {}
    set ys {}
    foreach inst $insts {
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set used 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
      set box [$inst getBBox]
      set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
      set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
      if {$dx > 0 && $dy > 0} { set used [expr {$used + double($dx) * $dy}] }
    }
    set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    puts $out [format "%-28s %6d %-36s %10.1f %10.1f" $pattern [llength $insts] \
      [format "%.1f %.1f %.1f %.1f" [expr {$x0 / $units}] [expr {$y0 / $units}] [expr {$x1 / $units}] [expr {$y1 / $units}]] \
      [expr {($area - $used) / $units / $units}] [expr {100 * ($area - $used) / $area}]]
  }
  close $out
}

# Ports that meet logic without a buffer between: an input whose net has
# any load but a single buffer, or an output not driven by a buffer alone.
# Clock ports feed their tree's root buffer, and unread inputs and tied
# outputs do not switch.
proc is_buffer {iterm} {
  return [string match BUF* [[[$iterm getInst] getMaster] getName]]
}

proc unbuffered_ports {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk ring_clk} || [$bterm getSigType] ne "SIGNAL"} continue
    set loads {}
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { lappend loads $iterm }
    }
    if {[$bterm getIoType] eq "INPUT"} {
      if {[llength $loads] == 0} continue
      if {[llength $loads] > 1 || ![is_buffer [lindex $loads 0]]} { lappend found [$bterm getName] }
    } else {
      if {[llength $drivers] == 0 || [string match TIE* [[[[lindex $drivers 0] getInst] getMaster] getName]]} continue
      if {[llength $loads] || ![is_buffer [lindex $drivers 0]]} { lappend found [$bterm getName] }
    }
  }
  return $found
}

proc save_stage {name} {
  write_db $::env(OUT)/$name.odb.new
  file rename -force $::env(OUT)/$name.odb.new $::env(OUT)/$name.odb
}

# Cells by unit: the instance name up to the first dot, so u_tree.u_merge
# counts with u_tree and a cell named u_tree_merge._12_ (a submodule's
# gates, named by synthesis after its file) counts with u_tree as well.
proc unit_of {name units} {
  set best top
  foreach unit $units {
    if {[string match "$unit\[._\]*" $name] && [string length $unit] > [string length $best]} {
      set best $unit
    }
  }
  return $best
}

# Gates that synthesis could not name after their unit (arithmetic built
# from the generic library loses its source) take the unit that most of
# their neighbours have, over a few rounds.
proc assign_units {insts units} {
  set unit_of {}
  set open {}
  foreach inst $insts {
    set unit [unit_of [$inst getName] $units]
    if {$unit eq "top"} {
      lappend open $inst
    } else {
      dict set unit_of $inst $unit
    }
  }
  for {set round 0} {$round < 8 && [llength $open]} {incr round} {
    set still_open {}
    set found {}
    foreach inst $open {
      set votes {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[dict exists $unit_of $neighbour]} {
            dict incr votes [dict get $unit_of $neighbour]
          }
        }
      }
      if {[dict size $votes]} {
        dict set found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      } else {
        lappend still_open $inst
      }
    }
    set unit_of [dict merge $unit_of $found]
    set open $still_open
  }
  return $unit_of
}

proc report_units {file title} {
  set insts {}
  set units {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    lappend insts $inst
    if {[regexp {^(u_[^.]+)\.(.*)$} [$inst getName] -> unit rest] && ![regexp {^_\d+_$} $rest]} {
      dict set units $unit 1
    }
  }
  set unit_of [assign_units $insts [dict keys $units]]

  set count {}
  set flops {}
  set area {}
  foreach inst $insts {
    set master [$inst getMaster]
    set unit [expr {[dict exists $unit_of $inst] ? [dict get $unit_of $inst] : "top"}]
    dict incr count $unit
    dict incr flops $unit [$master isSequential]
    dict incr area $unit [expr {[$master getWidth] * [$master getHeight]}]
  }

  set out [open $file w]
  puts $out $title
  puts $out [format "%-20s %8s %8s %10s" unit cells flops um2]
  foreach unit [lsort [dict keys $count]] {
    puts $out [format "%-20s %8d %8d %10.1f" $unit [dict get $count $unit] [dict get $flops $unit] [expr {[dict get $area $unit] / 1e6}]]
  }
  set total [tcl::mathop::+ {*}[dict values $count]]
  set total_area [expr {[tcl::mathop::+ {*}[dict values $area]] / 1e6}]
  puts $out [format "%-20s %8d %8d %10.1f" total $total [tcl::mathop::+ {*}[dict values $flops]] $total_area]
  close $out
}

# Stage reports at the loaded corner: summary with the share of each
# threshold voltage, worst paths, unconstrained endpoints and the worst
# setup path ending in each unit.
proc write_reports {stage {parasitics placement}} {
  set reports $::env(OUT)/reports
  set block [ord::get_db_block]
  report_units $reports/units_$stage.txt "cells by unit, $stage"
  report_eco_room $reports/${stage}_eco_room.txt
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  } elseif {$parasitics eq "global"} {
    estimate_parasitics -global_routing
  }

  set flavours {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $flavours]]

  set file [open $reports/${stage}_summary.txt w]
  puts $file "utilization [format %.1f [expr {100 * [rsz::utilization]}]] %"
  puts $file "setup wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
  puts $file "setup tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
  puts $file "setup failing endpoints [sta::endpoint_violation_count max]"
  puts $file "hold wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  puts $file "hold failing endpoints [sta::endpoint_violation_count min]"
  puts $file "ports without a buffer [llength [unbuffered_ports]]"
  dict for {flavour count} $flavours {
    puts $file [format "cells %-2s %7d  %5.1f %%" $flavour $count [expr {100.0 * $count / $cells}]]
  }
  close $file

  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/${stage}_paths.txt
  check_setup -verbose > $reports/${stage}_check_setup.txt

  set units {}
  foreach inst [$block getInsts] {
    if {[regexp {^(u_[^.]+)\.(.*)$} [$inst getName] -> unit rest] && ![regexp {^_\d+_$} $rest]} {
      dict set units $unit 1
    }
  }
  set worst {}
  # Only the worst 5,000 endpoints are read, which keeps this to a minute
  # with propagated clocks; a unit with no endpoint among them is left out.
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [$path_end pin]]
    set unit [unit_of $endpoint [dict keys $units]]
    if {[dict exists $worst $unit]} continue
    set start [get_full_name [[[$path_end path] start_path] pin]]
    dict set worst $unit [list [$path_end slack] $start $endpoint]
  }
  set file [open $reports/${stage}_worst_by_unit.txt w]
  puts $file [format "%-20s %10s  %s" unit slack_ps "startpoint -> endpoint"]
  dict for {unit entry} $worst {
    lassign $entry slack start endpoint
    puts $file [format "%-20s %10.1f  %s -> %s" $unit [sta::time_sta_ui $slack] $start $endpoint]
  }
  close $file
}

# SLVT share
# repair_timing knows no limit on the SLVT count, so past the limit the
# SLVT cells with the most slack at their outputs go back to LVT.
proc limit_slvt {} {
  set cells 0
  set slvt {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      lappend slvt $inst
    }
  }
  set excess [expr {[llength $slvt] - int($::env(SLVT_LIMIT) * $cells / 100.0)}]
  if {$excess > 0} {
    set ranked {}
    foreach inst $slvt {
      set slack 1e30
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        # The database's name, looked up as it stands: get_pins reads its
        # argument as a pattern, and escaping the brackets of a name that
        # already holds escaped ones matched no pin (trial h1).
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
          error "limit_slvt: no timing pin $name"
        }
        set slack [expr {min($slack, [get_property $pin slack_max])}]
      }
      lappend ranked [list $slack $inst]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
      set inst [lindex $entry 1]
      $inst swapMaster [[ord::get_db] findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
    }
    puts "repair: $excess SLVT cells back to LVT"
  }
}
