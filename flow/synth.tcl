yosys -import

set out $::env(OUT)
set cell_libs $::env(SYNTH_LIBS)
set seq_lib [lsearch -inline $cell_libs *SEQ*]
set dont_use {}
foreach pattern $::env(DONT_USE) { lappend dont_use -dont_use $pattern }

# read
foreach lib [concat $cell_libs $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}
read_slang --top $::env(DESIGN) {*}$::env(RTL_FILES) {*}$::env(EXTRA_RTL)
hierarchy -check -top $::env(DESIGN)

# generic synthesis
# This is the coarse and fine part of Yosys's synth script, changed so that
# every register of the RTL reaches the netlist under its own name, as
# sign-off's RTL check needs. opt_apart keeps equal registers apart.
# memory -nordff keeps the registers next to an inferred array out of its
# read ports, from which memory_map would bring them back as unnamed flops
# on the other side of the read mux, and -nowiden keeps each array's words
# as the RTL has them, where a widened array names word 1 as bits of word 0.
# The one state machine, in the ring node, is not recoded.
proc opt_changed {} {
  return [expr {[yosys tee -q -s result.string scratchpad -get opt.did_something] eq "true"}]
}

# Yosys's opt, with opt_merge -keepdc, which leaves alone every flop with no
# initial value (all of ours), so that no two registers are merged.
proc opt_apart {args} {
  set full [expr {"-full" in $args}]
  set expr_options [expr {$full ? {-mux_undef -mux_bool -undriven -fine} : {}}]
  set dff_options [lsearch -all -inline $args -nod*]
  if {"-fast" in $args} {
    for {set round 0} {$round < 20} {incr round} {
      yosys opt_expr {*}$expr_options
      yosys opt_merge -keepdc
      yosys scratchpad -unset opt.did_something
      yosys opt_dff {*}$dff_options
      set changed [opt_changed]
      yosys opt_clean
      if {!$changed} break
    }
    return
  }
  yosys opt_expr {*}$expr_options
  yosys opt_merge -nomux -keepdc
  for {set round 0} {$round < 20} {incr round} {
    yosys scratchpad -unset opt.did_something
    yosys opt_muxtree
    yosys opt_reduce {*}[expr {$full ? {-fine -full} : {}}]
    yosys opt_merge -keepdc
    if {$full} { yosys opt_share }
    yosys opt_dff {*}$dff_options
    yosys opt_clean
    yosys opt_expr {*}$expr_options
    if {![opt_changed]} break
  }
}

yosys proc
check
opt_expr
opt_clean
check
opt_apart -nodffe -nosdff
opt_apart
wreduce
peepopt
opt_clean
booth
alumacc
share
opt_apart
memory -nomap -nordff -nowiden
opt_clean

# Two-term adders and subtractors become Kogge-Stone prefix adders. Placed
# and repaired alone, the tree engine went from -291 to -98 ps with them for
# 4% more cells, while one preprocessor stage was 69 ps worse.
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt_apart -fast -full
memory_map
opt_apart -full
techmap
opt_apart -fast
opt_clean -purge

# flops keep the names of the registers that they hold
splitnets
yosys rename -wire {t:$_*DFF*}
dfflibmap -liberty $seq_lib {*}$dont_use
opt -undriven

# Map each source file on its own and name its cells after the unit, so
# that cell counts and timing paths can be read per unit after flattening.
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [lindex $::env(BUFFER_CELL) 0]"
puts $file "set_load 3.9"
close $file
set abc_options [list -D $::env(SYNTH_PERIOD) -constr $constraints {*}$dont_use]
foreach lib $cell_libs {
  if {$lib ne $seq_lib} { lappend abc_options -liberty $lib }
}

foreach source [concat $::env(RTL_FILES) $::env(EXTRA_RTL)] {
  set module [file rootname [file tail $source]]
  regsub {^mdet_} $module {u_} unit
  set cells "$::env(DESIGN)/a:src=*/[file tail $source]:*"
  if {[llength [yosys tee -q -s result.string select -list $cells]] == 0} continue
  abc {*}$abc_options $cells
  yosys rename -enumerate -pattern "$unit._%_" "$::env(DESIGN)/c:\$abc\$*"
}
abc {*}$abc_options
opt_clean -purge

# ties, buffers
# Every constant pin gets a tie cell of its own, which placement can put
# next to its load. The port buses stay whole, as in the RTL, so that the
# testbench binds to the netlist.
setundef -zero
hilomap -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf {*}$::env(BUFFER_CELL)
opt_clean -purge
check

# reports
set stat_options {}
foreach lib [concat $cell_libs $::env(MACRO_LIBS)] { lappend stat_options -liberty $lib }
tee -o $out/reports/synth_stat.txt stat {*}$stat_options
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
