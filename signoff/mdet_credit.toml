include = ["signoff/mdet.limits.toml", "signoff/mdet_common.toml"]
name = "mdet_credit"

# ECO 1 (credit counter): the patched copy that eco/eco.mk makes, and the
# database that eco/credit.tcl writes from its start.
# Modes, ports, macros, scan and crossings come from
# signoff/mdet_common.toml.
design = "$copy/design.json"

[vars]
copy = "build/eco_credit"
out = "build/mdet_credit"
start = "build/mdet/final.odb"

[files]
synth = "$copy/src/build/mdet/synth.v"
odb = "$out/final.odb"
gds = "$out/final.gds"

# Outline, pins, clock tree and the top of the power grid stay as the start
# database has them, and no start cell moves or goes (fill aside). The new
# flops are new sinks of existing clock leaves.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]
except = ["u_llr_out.credit_return*", "u_llr_out.credits*", "u_llr_out.has_credit*"]
reason = "the six flops of the credit counter join existing clock leaves"

[[goal]]
figure = "cells_added"
max = 150

# 1% of the start's placed cells, rounded down: run p10's base has
# 167,212 placed cells besides fill, taps and macros
[[goal]]
figure = "cells_moved"
max = 1600
