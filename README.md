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

Run p11 after detailed routing and the threshold-voltage swap, from its
final database (RTL of aff5bef, flow of 77dc1fc; picture written by
`flow/picture.tcl`): preprocessor green, tree engine yellow, LLR unit cyan, rotation
magenta, vector buffer red, other units grey. The matrix ring's macros hang
from the north edge, the vector buffer's stand on the south edge, and the
LLR buffer's sit on the east edge.

## Status

No revision is signed off, and release 1.0 has not been made. The figures
below come from the runs and commits named in the tables; the documents and
RTL are those of the commit that holds this file.

The routed figures of the base are still those of run p10 on the RTL
frozen at 1a7b738 (`runs/p10_frozen_routed.rst`, worst paths in
`runs/p10_worst_paths.rst`), and its whole sign-off run
(`signoff run signoff/mdet.toml --record` from commit 3ccc702, whose flow
after global route is that of 4036cc6) ended in SIGNOFF FAIL. It passed size,
structure, design, bench, coverage, mutants, equivalence, gate-level
simulation, placement, routing, LVS, DRC, crossings, macros, grid, corners,
parasitics, goals and the constraint checks; the misses that stay are listed
under Open, each with its figure in `signoff/pending`.

Since then the RTL has changed twice after the freeze, each for a reason
from p10's reports: 41 registers that synthesis removed as constants, and
that the RTL check could not pair, are gone from the RTL (merged at
1bd063b), and at aff5bef each preprocessor lane reads its base with a
registered column select of its own (p10's worst path, one select bit with
about 300 loads) and the preprocessor's `chan_ready` is gated by a reset
copy with few loads. The bench passes on aff5bef (`cycles_per_vector` 8,
`latency_cycles` 41), as do both ECO copies' patched benches. The flow has a
new stage after detailed routing that swaps cells on failing paths to SLVT
(`flow/vt_swap.tcl`, trial in `runs/v1_vt_swap.rst`). Run p11 builds the base
again from these files (commit aff5bef to global route, then 65748f0 from
the late repair on); it reached global route with no overflow at
-381.3 ps at SS (p9: -323 ps) and -311.2 ps after the late repair, routed
with no router violation in 3 h 20 min, and read -309.1 ps at SS on the
extracted routes (p10: -302.8 ps). The new swap stage then took it to
-223.1 ps, with TNS from -307 to -87 ns, failing endpoints from 3,030 to
1,050 and SLVT at 9.8% of the cells; extracted hold at FF is -9.6 ps
(p10: -13.5 ps) (`runs/p11_base_rebuild.rst`). Its final stage and GDS
ended in the same make call; at the final stage's own report only two
units still miss setup at SS, the preprocessor (-223.1 ps, from the one
registered reset copy `preproc_rst_n` into the stage registers) and the
top (-46.6 ps, `llr_ready` into the output register), while the tree
engine (+0.4 ps), the LLR unit and the rest pass. No sign-off run was made
on p11, so the Targets table below still gives p10's signed-off figures. Both ECO scripts
ran on p11's global-route database without a detailed route (trials e9t
and e10t, `runs/e9_eco_trials_p11.rst`): 56 and 121 cells added, none
moved, and both edited netlists are proved equivalent to their synthesized
patched RTL.

After p11 had passed the tree, the flow gained one more stage, which
stitches the scan chains again by clock leaf once the tree is built
(`flow/scan_restitch.tcl`). On a copy of p11's tree it cut the links
between leaves from 9,493 to 1,031 and the hold buffers of the repair after
the tree from 4,553 to 2,137 (run sl1, `runs/sl1_scan_by_leaf.rst`). No
whole run has used it yet, so the flow of this commit differs from p11's
from the tree on; p11's own flow is that of 77dc1fc.

The first try at release 1.0 (run r1, `make signoff` on a clean clone of
7b8f2d8) was stopped by a shutdown of the machine before its three
sign-off runs had ended, and its build folder was lost
(`runs/r1_release_try.rst`). Building all three revisions from a clean
checkout takes about nine hours on this machine (about five for the base,
two for each ECO revision) and their sign-off runs nearly two more.

The closure plan asked first for the preprocessor as one time-shared engine
within 25,000 cells. Three structures were tried and none came within that
budget, because the multipliers that the rate needs are already about that
size in this library (`doc/preproc.rst`, History). The design keeps the
two-stage preprocessor, reworked for timing and with its linear entry
offered one cycle earlier, so that linear traffic takes 95.94 cycles per
estimate against the 96 of a 12-vector block. Three reviews of the plan are
in `doc/design_review.rst` (R1 to R26).

Closed:

- every unit and all ten macros in the RTL at full size, K = 4, checked
  again at the second freeze (`runs/k_choice.rst`);
- the testbench: all ten runs pass on the frozen RTL, every LLR beat
  bit-exact with the model, `cycles_per_vector` 8 and `latency_cycles` 41;
  coverage and mutants pass (again in run p10's whole sign-off run);
- the size check: 148,494 of 150,000 logic cells (so_size2), passed again
  in p10's whole run;
- the routed layout of the frozen RTL (p10): no router violation, DRC and
  LVS pass, no unbuffered port, power and static IR drop within their
  limits, gate-level simulation of the synthesized and routed netlists
  passes, every crossing listed and passing;
- the matrix ring lays each entry over all four macros, and sign-off's
  macro check pairs all ten macros;
- synthesis keeps the port buses, every register apart under its own name,
  and one tie cell per constant pin;
- the shift mode holds both resets high, as the interface description now
  states;
- the flow runs in one call at a pinned thread count and never mixes
  outputs of two runs;
- ECO 1 (`mdet_credit`, run e6) on p10's routed database: 56 cells added,
  none moved, routed with no router violation, and equivalent to its
  synthesized patched RTL with nothing frozen changed
  (`runs/e3_credit_routed.rst`);
- both ECOs as patches with their patched benches (12 runs each, and a tie
  that the base and ECO 2 decide differently), their scripts, sign-off
  configurations, a root Makefile for the three revisions and the hand-off
  views, and the integration notes.

Open (each with its figure in `signoff/pending`):

- setup: -302.8 ps at SS and -46.9 ps at TT after routing (p10), led by the
  preprocessor's R writeback select, `chan_ready` from the registered reset
  copy (-228.6 ps at SS), the tree engine's rank loop (-181 ps) and
  `sym_valid` into the vector buffer (-144 ps); the RTL fixes for the first
  two (aff5bef) have no routed run yet, and p11's global route shows the
  next preprocessor path at -381 ps; the placed goal of about -50 ps before
  repair was missed by all three preprocessor structures and the two-stage
  rework;
- hold: -13.5 ps at FF on 52 scan links after extraction (p10), though the
  late repair stage left none on global routes; that stage now repairs with
  a 10 ps margin (p11), and a hold repair on the extracted routes is not
  built yet;
- slew: 185 pins over 320 ps at SS after routing (p10), because the late
  repair works on global-route estimates and left the scan enable, which
  was under case analysis, alone (freed there since aff5bef, not yet
  routed);
- clocks: 10 clock pins on one gated leaf of the matrix ring at 132.3 ps at
  TT against 60 ps, and the port registers 57.6 ps from their mean at SS
  against 50.9 ps, the vector buffer's input registers being late (p10);
- the RTL check: 773 of 15,989 registers' next states differ (p10); the
  registers behind them are gone from the RTL since 1bd063b, not yet
  checked by a run of the check;
- ECO 2 (`mdet_tiebreak`, run e7): its routed netlist differs from the
  synthesized patched RTL in the ranks of two of the four enumerator
  parents, and the tie test fails on it in gate-level simulation. The
  script had patched single nets that carried the base rule only as a
  function and also served logic that keeps `e >= m`. The fix (b4a3622)
  builds every parent's ranks again, and its edits passed the equivalence
  check in trials e8t and e10t (without the detailed route); the revision
  needs another `make tiebreak` and sign-off run
  (`runs/e7_tiebreak_routed.rst`, `runs/e9_eco_trials_p11.rst`);
- ECO 2 orders two children of equal metric by symbol only where their
  distances are equal too; whether the revised system model means that
  reading is not settled (`doc/tree.rst`, Tie rule);
- a ring reset that starts and ends between two `ring_clk` edges can let
  the mailbox request glitch into the core's synchronizer (noted in
  `signoff/mdet.toml`); it needs a one-flop request output;
- `limit_slvt` in `flow/load.tcl` escapes bracketed names twice and finds no
  pins; it only runs when the SLVT share is over 35%;
- mutant 31 of the CI draw on aff5bef (the second stage's lane 0 base
  column never written) survives, because the mutant runs start every
  register at all ones, which is the only column that lane reads there; no
  bench input can show it (`doc/verification.rst`, Mutants);
- the design is about three times the plan's 50,000 cells.

There is one flat level, so flat timing across a hierarchy does not apply.

## Targets

Base revision `mdet`:

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup | 1.01725 ns, WNS >= 0 | -302.8 ps at SS, -46.9 ps at TT after routing; -820 ps at placement before repair | p10 whole sign-off run, flow 4036cc6, RTL 1a7b738; p8, abda7c4 |
| hold, every corner | WNS >= 0 | -13.5 ps at FF after routing, 52 scan links | p10 whole sign-off run, 4036cc6 |
| sustained rate | `cycles_per_vector` <= 8 | 8.000; preprocessor 95.94 cycles per linear estimate back to back | bench workload and unit bench u2, 1a7b738 |
| latency | `latency_cycles` <= 45 | 41 | bench workload, 1a7b738 |
| cells | 50,000 planned, 150,000 logic cells at most | 148,494 logic cells (161,574 with buffers and ties); 167,212 placed cells after routing | size check so_size2, 1a7b738; p10 |
| outline | 1.5:1, 46% at RTL freeze | 324.00 x 216.00 um, frozen | f2, 1a7b738 |
| SLVT share | at most 35% of cells | 2.8% after routing | p10, 4036cc6 |
| signal layers | M2 to M7 | M2 to M7, 1,161,667 um of wire, no router violation | p10, 4036cc6 |
| DRC, LVS | no marker | pass, pass | p10 whole sign-off run, 4036cc6 |
| static IR drop, power | 3% per rail, locked macro powers | pass | p10 whole sign-off run, 4036cc6 |
| register ring, scan shift | 100 MHz | resets held in shift, +364 ps of setup after placement; chains pass the own shift simulation | s2, d6a0325 |

ECO revisions:

| target | limit | `mdet_credit` | `mdet_tiebreak` |
|---|---|---|---|
| function | patched bench bit-exact | 12 of 12 runs, `cycles_per_vector` 8 with credits at the rated rate | 12 of 12 runs, `tie_order` differs from the base in all 8 vectors |
| cells added | at most 150 | 56 (e6) | 80, with 106 base-rule gates removed (e7); 121 with 174 removed after the fix (e8t) |
| instances moved | at most 1% (1,600) | 0 (e6) | 0 (e7, e8t) |
| frozen parts | unchanged | pass (e6, sign-off's frozen check) | pass (e7) |
| equivalence with the patched RTL | proved | pass (e6) | 12 of 14,830 registers differ (e7); pass on the unrouted trial e8t |
| detailed route | no violation | 0 after 6 iterations, 1 h 39 min (e6) | 0 after 6 iterations, 1 h 48 min (e7) |

Run e6 is `make credit` on p10's routed database (scripts of 8b65ebd,
`runs/e3_credit_routed.rst`, with the earlier attempts e3 to e5), and e7
is `make tiebreak` on e6's database (commit 44f2ce8,
`runs/e7_tiebreak_routed.rst`). Their sign-off figures come from the
partial run of e6 on 66590f7 and from `make signoff` on a clean checkout
of 7b8f2d8. Trial e8t is the fixed ECO 2 script on e6's database without
the detailed route (b4a3622).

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
8827237 with an empty HOME, `.ci/run` passed in 32 minutes on 15 cores,
beside run p11's late repair. The commits after it change stages that CI
does not reach (the clock reports and GDS by digest, the scan re-stitch
after the tree), run records and documents; `make -n` of the placement
target on a clean clone of the newest commit was the only check of them
there.

`make signoff` at the root builds all three revisions from a clean checkout
to GDS and signs each off with its own configuration and the own checks;
`make views` writes their hand-off views (`doc/integration.rst`, section
Views). `make -f flow/Makefile all` builds the base GDS alone
(`build/mdet/final.gds`), and `make -f eco/eco.mk eco-bench` runs the
patched benches of the ECO revisions.
