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
# made hold at the top look better than flat timing. The constraints of
# each mode are written flat, once, from the slow corner's session.
set mode $::env(VIEW_MODE)
read_sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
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
