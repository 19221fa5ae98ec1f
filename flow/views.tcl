# Hand-off views of one revision's final database, one corner and mode a
# session, because with several corners loaded the fast view took the slow
# clock-to-output.
set ::clock_tree_built 1
suppress_message STA 1212

set corner $::env(VIEW_CORNER)
set libs [dict get [list slow $::env(SLOW_LIBS) typical $::env(TYP_LIBS) fast $::env(FAST_LIBS)] $corner]
define_corners $corner
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty -corner $corner $lib
}
read_db $::env(OUT)/final.odb
read_spef -corner $corner $::env(OUT)/final.spef
set views $::env(VIEWS)
set design $::env(VIEW_NAME)

# Timing model from the functional mode
# The clock ports get an ideal drive, because write_timing_model counts
# the SDC's driving cell on the clock into every arc (about 25 ps), which
# made hold at the top look better than flat timing. set_drive does not
# take back a driving cell in OpenSTA (a one-flop probe kept the cell's
# slew and delay at the clock port after set_drive 0), so the views read
# a copy of the mode's SDC whose driving cells name the inputs without
# the clocks (all_inputs -no_clocks); the copy stops here if any
# set_driving_cell in it names other ports. The constraints of each mode
# are written flat, once, from the slow corner's session, so the hand-off
# SDC leaves the clock ports' drive to the top.
set mode $::env(VIEW_MODE)
set sdc_in [open [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]]
set sdc_text [read $sdc_in]
close $sdc_in
set drive_lines [regexp -all -line {^\s*set_driving_cell\M} $sdc_text]
set edited [regsub -all -line {^(\s*set_driving_cell\M.*)\[all_inputs\]\s*$} $sdc_text {\1[all_inputs -no_clocks]} sdc_text]
if {$drive_lines != $edited} {
  error "views: $drive_lines set_driving_cell lines in the $mode SDC, $edited of them on \[all_inputs\]"
}
set sdc_copy $::env(OUT)/views_${mode}_[pid].sdc
set sdc_out [open $sdc_copy w]
puts -nonewline $sdc_out $sdc_text
close $sdc_out
read_sdc $sdc_copy
file delete $sdc_copy
set_drive 0 [get_ports {clk ring_clk}]
if {$corner eq "slow"} {
  write_sdc $views/${design}_$mode.sdc
}
if {$mode eq "func"} {
  set suffix [dict get {slow ss typical tt fast ff} $corner]
  write_timing_model -library_name ${design}_$suffix -cell_name [[ord::get_db_block] getName] $views/${design}_$suffix.lib
}
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
