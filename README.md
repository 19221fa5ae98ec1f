# shofar-mdet

`mdet` is a soft-output 4x4 MIMO detector for one 100 MHz carrier of a 5G NR
handset modem. It takes one received vector of four antennas every 8 cycles of
a 983.04 MHz clock and returns its bits as 6-bit max-log LLRs. A preprocessor
turns each channel estimate into a sorted MMSE QR decomposition and chooses,
from the condition of the channel, between a K-best list tree search and
linear MMSE detection. The block is one flat level in ASAP7 with ten SRAM
macros, and it ships in three revisions: `mdet` (base), `mdet_credit`
(ECO 1, credits on the LLR port) and `mdet_tiebreak` (ECO 1 and ECO 2, the
lower symbol first on equal metrics).

![routed mdet](runs/mdet_routed.png)

Run p4 after detailed routing, from the routed database: preprocessor green,
tree engine yellow, LLR unit cyan, rotation magenta, vector buffer red, other
units grey. The matrix ring's macros hang from the north edge, the vector
buffer's stand on the south edge, and the LLR buffer's sit on the east
edge. Run p4 is an older RTL (b92430b) in the first outline; the RTL frozen
now has not been routed.

## Status

No revision is signed off, and release 1.0 has not been made. The figures
below come from the runs and commits named in the tables; the documents and
RTL are those of the commit that holds this file.

The RTL was frozen again at 1a7b738 (`runs/rtl_freeze.rst`), with the
outline 324.00 x 216.00 um. The closure plan asked first for the
preprocessor as one time-shared engine within 25,000 cells. Three
structures were tried and none came within that budget, because the
multipliers that the rate needs are already about that size in this library
(`doc/preproc.rst`, History). The design keeps the two-stage preprocessor,
reworked for timing and with its linear entry offered one cycle earlier, so
that linear traffic takes 95.94 cycles per estimate against the 96 of a
12-vector block. Three reviews of the plan are in `doc/design_review.rst`
(R1 to R26).

Closed:

- every unit and all ten macros in the RTL at full size, K = 4, checked
  again at the second freeze (`runs/k_choice.rst`);
- the testbench: all ten runs pass on the frozen RTL, every LLR beat
  bit-exact with the model, `cycles_per_vector` 8 and `latency_cycles` 41;
  coverage and mutants pass;
- the size check on the frozen netlist: 148,494 of 150,000 logic cells;
- the matrix ring lays each entry over all four macros, and sign-off's RTL
  check pairs all ten macros on a synthesized netlist;
- synthesis keeps the port buses (the gate-level runs bind and passed on
  the synthesized and placed netlists of run s3), every register apart under
  its own name, and one tie cell per constant pin;
- the shift mode holds both resets high, as the interface description now
  states, with no reset path left in that mode after placement (run s2);
- crossings and timing exceptions each at their cause, with written reasons;
- the flow runs in one call at a pinned thread count and never mixes
  outputs of two runs; ports are buffered, ties sit beside their loads, and
  the clock tree repairs left no clock pin over 60 ps at TT after the tree
  (run pf2, placement parasitics);
- both ECOs as patches with their patched benches (12 runs each, and a tie
  that the base and ECO 2 decide differently), their scripts, sign-off
  configurations, a root Makefile for the three revisions and the hand-off
  views, and the integration notes.

Open (each with its figure in `signoff/pending`):

- setup at SS: the frozen RTL placed at -820 ps before repair (run p8, by
  CI's flow on a clean clone), on the preprocessor's R writeback, and came
  to -158 ps after setup repair (run p9; p4 had -702 ps there), with the
  preprocessor, the tree engine and `chan_ready` each near -150 ps; the
  placed goal of about -50 ps before repair is not met, and no revision has
  been routed since p4 (-877 ps after routing, older RTL);
- hold, clock skew at the port registers and slew after routing: fixed in
  the flow and measured at placement or global route only (runs pf2, pf3,
  p9); on the frozen RTL (run p9) no clock pin is over 60 ps at TT, the
  port registers lie within 44.1 ps of their mean at SS, global routing has
  no overflow, and setup is at -323 ps there, led by the preprocessor's
  reset copy; hold repair added 5,371 buffers, mostly scan-chain links
  stitched across clock leaves;
- power and IR drop have not run, since they need a routed layout with the
  port buses kept;
- the RTL check: 1,193 registers still differ, all through 36 constant or
  unread registers that synthesis removes (run s3);
- the ECO scripts have run only on a stand-in database, up to incremental
  global route (`runs/e1_credit_trial.rst`, `runs/e2_tiebreak_trial.rst`);
  the database written after the ECO's fill does not read back yet, and
  detailed routing, the GDS and sign-off of both revisions have not run;
- ECO 2 orders two children of equal metric by symbol only where their
  distances are equal too; whether the revised system model means that
  reading is not settled (`doc/tree.rst`, Tie rule);
- a ring reset that starts and ends between two `ring_clk` edges can let
  the mailbox request glitch into the core's synchronizer (noted in
  `signoff/mdet.toml`); it needs a one-flop request output;
- `limit_slvt` in `flow/load.tcl` escapes bracketed names twice and finds no
  pins; it only runs when the SLVT share is over 35%;
- the design is about three times the plan's 50,000 cells.

There is one flat level, so flat timing across a hierarchy does not apply.

## Targets

Base revision `mdet`:

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, setup | 1.01725 ns, WNS >= 0 | -820 ps at placement before repair, -158 ps after setup repair (before the clock tree); -877 ps after routing on an older RTL | p8 and p9, abda7c4; p4, b92430b |
| hold, every corner | WNS >= 0 | +26.4 ps at SS at placement; -33 ps at SS, -21 ps at FF after routing on an older RTL, scan inputs only | p8, abda7c4; p4, b92430b |
| sustained rate | `cycles_per_vector` <= 8 | 8.000; preprocessor 95.94 cycles per linear estimate back to back | bench workload and unit bench u2, 1a7b738 |
| latency | `latency_cycles` <= 45 | 41 | bench workload, 1a7b738 |
| cells | 50,000 planned, 150,000 logic cells at most | 148,494 logic cells (161,574 with buffers and ties) | size check so_size2, 1a7b738 |
| outline | 1.5:1, 46% at RTL freeze | 324.00 x 216.00 um, frozen | f2, 1a7b738 |
| SLVT share | at most 35% of cells | 2.9% after setup repair | p9, abda7c4 |
| signal layers | M2 to M7 | M2 to M7, 1,227,115 um of wire | p4, b92430b |
| DRC, LVS | no marker | pass, pass | p4, b92430b |
| static IR drop | 3% per rail | not measured | - |
| register ring, scan shift | 100 MHz | resets held in shift, +364 ps of setup after placement; chains pass the own shift simulation | s2, d6a0325 |

ECO revisions:

| target | limit | `mdet_credit` | `mdet_tiebreak` |
|---|---|---|---|
| function | patched bench bit-exact | 12 of 12 runs, `cycles_per_vector` 8 with credits at the rated rate | 12 of 12 runs, `tie_order` differs from the base in all 8 vectors |
| cells added | at most 150 | 57 on a stand-in (e1) | 121 on a stand-in (e2) |
| instances moved | at most 1% | 0 (e1) | 0 (e2) |
| equivalence, frozen parts | proved, unchanged | changed registers proved, frozen check passes (e1) | changed registers proved, frozen check passes (e2) |
| sign-off | SIGNOFF PASS | not run | not run |

The ECO figures come from the trial runs e1 and e2 on a stand-in database
of commit 486c686, whose output stage and enumerators are those of the
frozen RTL.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macro_models/` holds behavioural models of the three SRAM macros |
| `tb/` | the self-checking top-level testbench and the preprocessor's unit testbench |
| `model/` | the bit-exact reference model and the case generators |
| `tests/cases/` | generated cases (by `model/gen_cases.py` and `model/gen_preproc_cases.py`) and the bad inputs of the own checks |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Yosys, OpenROAD and KLayout scripts, one per stage, driven by `flow/Makefile` |
| `eco/` | the two ECOs: RTL and bench patches, their scripts on the routed database, and the generators of their gate lists |
| `signoff/` | sign-off configurations of the three revisions, the locked limits and the pending list |
| `scripts/` | the project's own checks (`doc/own_checks.rst`) |
| `doc/` | specification, interface, physical plan, unit descriptions, review table, integration notes, verification plan |
| `runs/` | the table of runs, run records and the layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only a run that ends in SIGNOFF PASS is signed off. It also needs Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`.

## Test command

```
.ci/run
```

It runs `signoff run signoff/mdet.toml --only lock,design,bench,coverage,mutants`
beside the flow through placement (failing on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
then `signoff run --early` on the placed database, the floorplan and scan
check, and the own checks that need no clock tree (reset fan-out, four-state
reset, scan shift), each with its bad input. On a clean clone of commit
5944753 with an empty HOME, `.ci/run` passed in 30 minutes on 15 cores,
with another flow run sharing the machine; the commits after it change
documents and run records only.

`make signoff` at the root builds all three revisions from a clean checkout
to GDS and signs each off with its own configuration and the own checks;
`make views` writes their hand-off views (`doc/integration.rst`, section
Views). `make -f flow/Makefile all` builds the base GDS alone
(`build/mdet/final.gds`), and `make -f eco/eco.mk eco-bench` runs the
patched benches of the ECO revisions.
