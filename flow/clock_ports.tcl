# Port registers of clk: ends of paths from its data inputs and starts of
# paths to its outputs, clock gates left out. Each entry is the register's
# name and its clock pin (odb).
proc port_register_clocks {} {
  set inputs [get_ports {sym_valid sym_data* chan_valid chan_data* llr_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  set outputs [get_ports {sym_ready chan_ready llr_valid llr_data* llr_last}]
  set registers {}
  foreach path_end [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [$path_end pin]]
    dict set registers [get_full_name $cell] $cell
  }
  foreach path_end [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [[[$path_end path] start_path] pin]]
    dict set registers [get_full_name $cell] $cell
  }
  set clocks {}
  dict for {name cell} $registers {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend clocks [list $name $iterm]
      }
    }
  }
  return $clocks
}
