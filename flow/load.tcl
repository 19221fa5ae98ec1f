# Shared by every OpenROAD stage: kit views, corners, the stage's input
# database and the functional constraints.

# The kit's Liberty has timing groups on some output pins, which OpenSTA
# warns about on every read.
proc read_views {} {
  suppress_message STA 1212
  set corners $::env(CORNERS)
  define_corners {*}$corners
  foreach corner $corners {
    set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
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
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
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
