source flow/load.tcl
read_views
read_db $::env(OUT)/pdn.odb

# Scan flops
# Every DFFHQN becomes the SDFH of the same drive and flavour, under the same
# name and on the same nets. SDFH has the same QN output, so nothing else
# changes. OpenROAD's scan_replace fails on this kit, and swapMaster refuses
# masters with more pins, so each flop is rebuilt. The reset synchronizers
# (DFFASRHQN) stay as they are.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $old_master -> drive flavour]} continue
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped to SDFH"

save_stage scan_swap
