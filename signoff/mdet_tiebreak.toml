include = ["signoff/mdet.limits.toml", "signoff/mdet_common.toml"]
name = "mdet_tiebreak"

# ECO 2 (tie-break order) on top of ECO 1: the patched copy that eco/eco.mk
# makes, and the database that eco/tiebreak.tcl writes from its start.
# Modes, ports, macros, scan and crossings come from
# signoff/mdet_common.toml.
design = "$copy/design.json"

[vars]
copy = "build/eco_tiebreak"
out = "build/mdet_tiebreak"
start = "build/mdet_credit/final.odb"

[files]
synth = "$copy/src/build/mdet/synth.v"
odb = "$out/final.odb"
gds = "$out/final.gds"

# Outline, pins, clock tree and the top of the power grid stay as the start
# database has them. Placement is held by the moved-cells goal alone,
# because the ECO removes the base rule's gates, some of which synthesis
# left without their unit's name, so they cannot be listed ahead.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]

[[goal]]
figure = "cells_added"
max = 150

# 1% of the start's placed cells, rounded down: run p10's base has
# 167,212 placed cells besides fill, taps and macros
[[goal]]
figure = "cells_moved"
max = 1600
