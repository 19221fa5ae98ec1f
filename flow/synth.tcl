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
# Two-term adders and subtractors become Kogge-Stone prefix adders. Placed
# and repaired alone, the tree engine went from -291 to -98 ps with them for
# 4% more cells, while one preprocessor stage was 69 ps worse.
synth -top $::env(DESIGN) -booth -noabc -run begin:fine
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $::env(DESIGN) -booth -noabc -run fine:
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
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
setundef -zero
insbuf -buf {*}$::env(BUFFER_CELL)
splitnets -ports
opt_clean -purge
check

# reports
set stat_options {}
foreach lib [concat $cell_libs $::env(MACRO_LIBS)] { lappend stat_options -liberty $lib }
tee -o $out/reports/synth_stat.txt stat {*}$stat_options
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
