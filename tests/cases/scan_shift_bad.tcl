# A bad input for scripts/scan_shift.sh, applied after the chains are read
# from the database: the 1,000th flop of chain 3 is skipped, because its
# successor's SI is moved to the net before it. The netlist's chain 3 is
# then one flop shorter than the database's.
set block [ord::get_db_block]

proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set found [scan_load [[$inst findITerm Y] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

set net [[$block findBTerm {scan_in[3]}] getNet]
for {set position 1} {$position < 1000} {incr position} {
  set net [[[[scan_load $net] getInst] findITerm QN] getNet]
}
set skipped [scan_load $net]
set successor [scan_load [[[$skipped getInst] findITerm QN] getNet]]
$successor disconnect
$successor connect $net
puts "case: [[$skipped getInst] getName] skipped in chain 3"
