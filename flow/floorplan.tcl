source flow/load.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_views
read_verilog $::env(OUT)/synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FUNC)
report_units $::env(OUT)/reports/units_synth.txt "cells by unit, synthesized netlist"

# ABC buffers high-fanout nets as chains of BUFx2 (30 deep on one select),
# so every synthesis buffer goes before the core is sized, and repair_design
# builds the trees again after global placement.
remove_buffers

# Outline
# The core holds the cells and the ten macros at CORE_UTIL percent, in a
# die ASPECT times wider than tall. Rows are 0.27 um and macros sit on a
# 2.16 um grid in y, where the SRAM pins meet the M4 tracks, and on a
# 0.432 um grid in x, where sites and M5 tracks meet. The core margin is one
# step of the y grid. The width is taken from the rounded height, so the
# die keeps its ratio to half a grid step.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$::env(CELL_AREA) ne ""} {
  set cell_area $::env(CELL_AREA)
}

set grid 2.16
set margin $::env(CORE_MARGIN)
if {$::env(DIE_SIZE) ne ""} {
  lassign $::env(DIE_SIZE) die_width die_height
} else {
  set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTIL)}]
  set core_height [expr {sqrt($core_area / $::env(ASPECT))}]
  set die_height [expr {ceil(($core_height + 2 * $margin) / $grid) * $grid}]
  set die_width [expr {round($die_height * $::env(ASPECT) / $grid) * $grid}]
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um" $cell_area $macro_area $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core_left $margin
set core_bottom $margin
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
set middle_y [expr {$die_height / 2}]

# Macros
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Channel between a facing pair: room for half of the pair's signal wires on
# the vertical layers (M3, M5, M7 at half use; the rest cross the macros on
# M5 to M7) and for five hold buffers on every SRAM input. No channel is
# narrower than 14 um plus the halos, because shorter rows get no taps.
set halo 1.08
set vertical_tracks_per_um [expr {1 / 0.036 + 1 / 0.048 + 1 / 0.064}]
proc channel_width {master} {
  global vertical_tracks_per_um halo
  set pins 0
  set inputs 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    incr pins
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
  }
  set height [expr {[[[ord::get_db] findMaster $master] getHeight] / 1e3}]
  set wires [expr {2 * $pins * 0.5 / ($vertical_tracks_per_um * 0.5)}]
  set buffers [expr {2 * $inputs * 5 * 0.0875 / $height / 0.5}]
  return [snap [expr {max($wires + $buffers, 14 + 2 * $halo)}] 0.432]
}

proc place_pair {names x y master} {
  set width [expr {[[[ord::get_db] findMaster $master] getWidth] / 1e3}]
  set channel [channel_width $master]
  set partner [expr {ceil(($x + $width + $channel) / 0.432) * 0.432}]
  foreach name $names orientation {MY R0} location [list $x $partner] {
    if {$name eq ""} {
      puts "floorplan: a $master is missing"
      continue
    }
    place_macro -macro_name $name -location [list $location $y] -orientation $orientation
  }
  puts [format "floorplan: %s pair at x %.2f, channel %.2f um" $master $x [expr {$partner - $x - $width}]]
  return [expr {ceil(($partner + $width) / 0.432) * 0.432}]
}

# Vector buffer on the south edge, two facing pairs, input registers to the
# west of them.
set vector_banks [macros_of fakeram_256x128]
set x [snap [expr {$core_left + 0.12 * ($core_right - $core_left)}] 0.432]
set x [place_pair [lrange $vector_banks 0 1] $x $core_bottom fakeram_256x128]
place_pair [lrange $vector_banks 2 3] $x $core_bottom fakeram_256x128

# LLR buffer on the east edge, on either side of the LLR pins, pins facing
# the LLR unit.
set llr_banks [macros_of fakeregfile_128x64]
set llr_width [expr {[[[ord::get_db] findMaster fakeregfile_128x64] getWidth] / 1e3}]
set llr_height [expr {[[[ord::get_db] findMaster fakeregfile_128x64] getHeight] / 1e3}]
set llr_x [expr {floor(($core_right - $llr_width) / 0.054) * 0.054}]
set llr_pin_span 6.48
place_macro -macro_name [lindex $llr_banks 0] -orientation R0 \
  -location [list $llr_x [expr {ceil(($middle_y + $llr_pin_span) / $grid) * $grid}]]
place_macro -macro_name [lindex $llr_banks 1] -orientation R0 \
  -location [list $llr_x [expr {floor(($middle_y - $llr_pin_span - $llr_height) / $grid) * $grid}]]

# Matrix ring hanging from the north edge, two facing pairs with read data
# at the bottom next to the middle band. The preprocessor takes the
# north-west corner and the ring ends one channel short of the LLR buffer.
set ring_banks [macros_of fakeram7_64x256]
set ring_master [[ord::get_db] findMaster fakeram7_64x256]
set ring_width [expr {[$ring_master getWidth] / 1e3}]
set ring_height [expr {[$ring_master getHeight] / 1e3}]
set ring_y [expr {floor(($core_top - $ring_height) / $grid) * $grid}]
set ring_span [expr {4 * $ring_width + 2 * [channel_width fakeram7_64x256]}]
set ring_left [snap [expr {$llr_x - 14 - 2 * $halo - $ring_span}] 0.432]
set x [place_pair [lrange $ring_banks 0 1] $ring_left $ring_y fakeram7_64x256]
place_pair [lrange $ring_banks 2 3] $x $ring_y fakeram7_64x256

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Rows and taps
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# Pins
# West: channel estimates on the north half, symbols on the south half.
# East: LLRs between the two LLR banks. North: the core clock in the middle,
# the ring, resets and test pins in the north-west corner.
lassign $::env(PIN_LAYERS) horizontal_layer vertical_layer
proc bus {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}
set_io_pin_constraint -group -order -region [format "left:%.2f-%.2f" [expr {$middle_y + 2}] [expr {$die_height - 4}]] \
  -pin_names [concat chan_ready chan_valid [bus chan_data*]]
set_io_pin_constraint -group -order -region [format "left:%.2f-%.2f" 4 [expr {$middle_y - 2}]] \
  -pin_names [concat sym_ready sym_valid [bus sym_data*]]
set_io_pin_constraint -group -order -region [format "right:%.2f-%.2f" [expr {$middle_y - $llr_pin_span + 0.5}] [expr {$middle_y + $llr_pin_span - 0.5}]] \
  -pin_names [concat llr_ready llr_valid llr_last [bus llr_data*]]
set_io_pin_constraint -region [format "top:%.2f-%.2f" 4 [expr {$ring_left - 2}]] \
  -pin_names [concat ring_clk ring_rst_n ring_in_valid [bus ring_in_data*] ring_out_valid [bus ring_out_data*] \
                rst_n test_mode scan_en [bus scan_in*] [bus scan_out*]]
place_pin -pin_name clk -layer $vertical_layer -pin_size {0.024 0.5} \
  -location [list [snap [expr {$die_width / 2}] 0.048] $die_height] -force_to_die_boundary
place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer -min_distance 2 -min_distance_in_tracks

save_stage floorplan
