# shofar-mdet

`mdet` is a soft-output 4x4 MIMO detector for one 100 MHz carrier of a 5G NR
handset modem. It takes one received vector of four antennas every 8 cycles of
a 983.04 MHz clock and returns its bits as 6-bit max-log LLRs. A preprocessor
turns each channel estimate into a sorted MMSE QR decomposition and chooses,
from the condition of the channel, between a K-best list tree search and
linear MMSE detection. The block is one flat level in ASAP7 with ten SRAM
macros.

![placed mdet](runs/mdet_placed.png)

Run p3 after placement and timing repair: preprocessor green, tree engine
yellow, LLR unit cyan, rotation magenta, vector buffer red, other units grey.
The matrix ring's macros hang from the north edge, the vector buffer's stand
on the south edge, and the LLR buffer's sit on the east edge.

## Status

The testbench figures below come from commit 7de88d2 and the layout figures
from run p3 on the same commit (`runs/runs.rst`). The block is **not signed off**. The RTL, the bit-exact model and the
testbench are complete at full size, and the design has been synthesized,
floorplanned, given its power grid and scan chains, and placed. Clock trees,
routing, fill, GDS and a whole sign-off run have not been done yet, so every
layout, parasitic, power and deck check of `signoff` is still open.

Closed:

- every unit and all ten macros in the RTL at full size, K set to 4 from the
  cell counts (`runs/k_choice.rst`);
- the testbench passes all ten runs on the RTL, every LLR beat bit-exact with
  the model, with the workload's `cycles_per_vector` and `latency_cycles`
  within their goals;
- coverage passed in `signoff` on commit af6073d, and mutants pass in CI
  (commit fe9daea); the surviving mutants are listed in
  `doc/verification.rst`;
- the early sign-off run (constraints and taps) and the floorplan check pass
  on the placed database.

Open:

- the design is more than three times the planned 50,000 cells, with the
  preprocessor at about 97,000 of them in the flow's mapping
  (`doc/preproc.rst`);
- setup at SS misses by 494 ps after placement and timing repair (run p3),
  in the preprocessor's operand selects, with the tree engine at -266 ps and
  the LLR unit and matrix ring at about -360 ps before their repair
  (`runs/p3_place.rst`); the trial-netlist goal of about -50 ps is not
  reached;
- the synthesized netlist (177,205 cells, buffers included) is over the
  150,000 that the size check allows;
- clock trees, routing, GDS and the whole `signoff` run.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, setup | 1.01725 ns, WNS >= 0 | -494 ps after placement and repair, ideal clocks | p3, 7de88d2 |
| hold at FF | WNS >= 0 | -12.4 ps with ideal clocks, at matrix-ring SRAM inputs (no clock tree yet) | p3, 7de88d2 |
| sustained rate | `cycles_per_vector` <= 8 | 8.000 | bench workload, 7de88d2 |
| latency | `latency_cycles` <= 45 | 40 | bench workload, 7de88d2 |
| cells | about 50,000 planned, 150,000 synthesized at most | 177,205 synthesized, 172,794 placed | p3, 7de88d2 |
| outline | 1.5:1, 46% at RTL freeze | 330.48 x 220.32 um from the synthesized area (not frozen), 49.6% placed | p3, 7de88d2 |
| SLVT share | at most 35% of cells | 1.9% | p3, 7de88d2 |
| signal layers | M2 to M7 | set in the flow; not routed | |
| static IR drop | 3% per rail | not measured | |
| register ring, scan shift | 100 MHz | constrained; not timed after placement | |

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macro_models/` holds behavioural models of the three SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated cases (by `model/gen_cases.py`) and the bad input of the floorplan check |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/Makefile` |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/` | the project's own floorplan and scan check |
| `doc/` | specification, interface, physical plan, unit descriptions, review table, integration notes, verification plan |
| `runs/` | the table of runs, run records and the layout picture |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only a run that ends in SIGNOFF PASS is signed off. It also needs Yosys with
`read_slang`, OpenROAD, Verilator, KLayout, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

## Test command

```
.ci/run
```

It runs `signoff run signoff/mdet.toml --only lock,design,bench,mutants`, the
flow through placement (failing on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply),
`signoff run --early` on the placed database, and the floorplan and scan check
with its bad input. `make -f flow/Makefile place` runs the flow alone, and
`make -f flow/Makefile all` adds timing repair and the layout picture. On a
clean clone of commit fe9daea with an empty HOME, `.ci/run` passed in 32
minutes on 15 cores.
