# A bad input for flow/vt_swap.tcl: one LVT inverter forced to the SLVT
# INVx13, which is wider. The stage must stop on it.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^INVx[1-9]_ASAP7_75t_L$} [[$inst getMaster] getName]] && ![kept $inst [$inst getMaster]]} {
    swap_cell $inst [[ord::get_db] findMaster INVx13_ASAP7_75t_SL]
    break
  }
}
