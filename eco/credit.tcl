# ECO 1 on the base database: a credit counter in u_llr_out gates llr_valid,
# and llr_ready enters one pin flop (eco/credit.patch).
set ::clock_tree_built 1
source flow/load.tcl
load_stage $::env(ECO_START)
source eco/eco_steps.tcl
set block [ord::get_db_block]
eco_begin

# database nets at the edge of the new logic
# credit_return takes llr_ready behind its port buffer. The gates that
# llr_ready reached through that buffer take the sent beat instead.
# A hold buffer can stand between the pin and the port buffer (run p11), so
# the chain of single buffers from the pin is followed to its end. Taken at
# the hold buffer, the edit left the port buffer without loads, removed it,
# and failed the frozen placement in release run r4.
set ready_buffer_net ""
set ready_net [[$block findBTerm llr_ready] getNet]
while {1} {
  set ready_inputs [lmap iterm [$ready_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $ready_inputs] != 1 || ![eco_is_buffer [[lindex $ready_inputs 0] getInst]]} break
  set ready_net [[[[lindex $ready_inputs 0] getInst] findITerm Y] getNet]
  set ready_buffer_net $ready_net
}
if {$ready_buffer_net eq ""} {
  error "eco: llr_ready has no port buffer"
}
set ready_loads [eco_port_loads $ready_buffer_net]
# The gates and buffers right behind the port buffer, which take the sent
# beat below. A buffer there (a hold buffer in run p12) keeps its loads
# and takes the sent beat at its input, so that no start cell is left
# without loads and removed (trial e13t on p12's global route had removed
# such a hold buffer).
set ready_first [lmap iterm [$ready_buffer_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm $ready_loads {
  if {![string match u_llr_out.* [[$iterm getInst] getName]]} {
    error "eco: llr_ready reaches [[$iterm getInst] getName] outside u_llr_out"
  }
}
set unit_reset [$block findNet llr_out_rst_n]
if {$unit_reset eq "NULL"} {
  error "eco: no net llr_out_rst_n"
}

set unit_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp {^u_llr_out\.([^$]+)\$} [$inst getName] -> register]} {
    dict set unit_flops [string map {\\ {}} $register] $inst
  }
}

# Gate list rows name their nets as port:NAME (an input of u_llr_out),
# qn:REGISTER (a flop's output) or net:NAME (a new net).
proc credit_net {reference} {
  global block ready_buffer_net unit_reset unit_flops
  lassign [split $reference :] kind name
  switch $kind {
    port {
      switch $name {
        llr_ready { return $ready_buffer_net }
        rst_n { return $unit_reset }
      }
      error "eco: no database net for port $name"
    }
    qn {
      if {[dict exists $unit_flops $name]} {
        return [[[dict get $unit_flops $name] findITerm QN] getNet]
      }
      return [eco_net "u_llr_out.credit_qn_[regsub -all {\W} $name _]"]
    }
    net {
      return [eco_net "u_llr_out.$name"]
    }
  }
  error "eco: bad net reference $reference"
}

# new registers and their gates
# Scan flops as in flow/scan_swap.tcl: the SDFH of the same drive and
# flavour, under the register's name with its brackets escaped, as the
# base's flops are named in the database.
source eco/credit_cells.tcl
set flops {}
foreach row $eco_flops {
  lassign $row name master pins
  set name [string map {[ \\[ ] \\]} $name]
  regsub {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master {SDFHx\1_ASAP7_75t_\2} scan_master
  set nets {}
  foreach {pin reference} $pins { lappend nets $pin [credit_net $reference] }
  lappend flops [eco_cell $name $scan_master $nets]
}
set gates {}
foreach row $eco_gates {
  lassign $row name master pins
  set nets {}
  foreach {pin reference} $pins { lappend nets $pin [credit_net $reference] }
  lappend gates [eco_cell $name $master $nets]
}

# sent beat in place of llr_ready
set sent [credit_net net:credit_sent]
lappend gates [eco_cell u_llr_out.credit_sent_and AND2x2_ASAP7_75t_L \
  [list A [credit_net net:credit_shown_valid] B [credit_net net:credit_has_credit] Y $sent]]
foreach iterm $ready_first {
  eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $sent
}
foreach iterm [$ready_buffer_net getITerms] {
  if {[eco_is_buffer [$iterm getInst]] && ![$iterm isOutputSignal]} {
    eco_sweep_buffers [[[$iterm getInst] findITerm Y] getNet]
  }
}

# outputs
# llr_valid and llr_last now need a credit as well, and the unit stays out
# of idle while credits are owed.
lappend gates [eco_and_after [eco_port_driver llr_valid] [credit_net net:credit_has_credit] u_llr_out.credit_valid]
lappend gates [eco_and_after [eco_port_driver llr_last] [credit_net net:credit_has_credit] u_llr_out.credit_last]
lappend gates [eco_and_after [eco_driver [$block findNet llr_out_idle]] [credit_net net:credit_credits_3] u_llr_out.credit_idle]

# place, then clock and scan by place
eco_place [concat $flops $gates]
foreach flop $flops {
  eco_clock_leaf $flop u_llr_out.*
}
set chain_next [eco_join_scan $flops]

set hold_pins {}
foreach flop $flops {
  lappend hold_pins $flop D $flop SI
}
lappend hold_pins $chain_next SI
eco_hold $hold_pins
eco_legalize
eco_summary credit
# Run e4 stopped on DRT-1231 at these scan-enable pins, whose nets the
# script had not touched.
eco_route [list \
  {u_preproc.estimate_h\[68\]$_DFFE_PP_/SE} \
  {u_preproc.mid_roff_re\[98\]$_DFFE_PP_/SE}]
eco_write
