# shofar-mdet

`mdet` is a soft-output 4x4 MIMO detector for one 100 MHz carrier of a 5G NR
handset modem. It takes one received vector of four antennas every 8 cycles of
a 983.04 MHz clock and returns its bits as 6-bit max-log LLRs. A preprocessor
turns each channel estimate into a sorted MMSE QR decomposition and chooses,
from the condition of the channel, between a K-best list tree search and
linear MMSE detection. The block is one flat level in ASAP7 with ten SRAM
macros.

![routed mdet](runs/mdet_routed.png)

Run p4 after detailed routing, from the routed database: preprocessor green,
tree engine yellow, LLR unit cyan, rotation magenta, vector buffer red, other
units grey. The matrix ring's macros hang from the north edge, the vector
buffer's stand on the south edge, and the LLR buffer's sit on the east
edge.

## Status

The block is **not signed off**. Run p4 took the design through scan, clock
trees, hold repair, fill, global and detailed routing (no overflow, no
router violations) to a GDS streamed by KLayout, and the whole `signoff run`
judged it in both modes (`runs/p4_full_pass.rst`): SIGNOFF FAIL, with 17
checks passed (routing, drc, lvs, placement, grid, macros, equivalence,
corners, parasitics, constraints, goals and the function groups) and 12
failed (setup, hold, slew, clocks, crossings, structure, exceptions, the RTL
check, the size of that netlist, the gate-level, power and drop runs, and
the record). Three of the misses are fixed in the configuration since. Every open miss has
its row in `signoff/pending`. The figures below come from the runs and
commits named in the table; the repository's RTL is that of d463f33 (the
frozen fb07a7d with one change).

The RTL is frozen at commit fb07a7d (`runs/rtl_freeze.rst`) with the outline
321.84 x 213.84 um (1.5:1, 46% of cells and macros at synthesis). One change
has been made since, with its reason in the commit: the channel pin register
takes its beat under the registered reset copy, because the reset fan-out
check failed on the frozen netlist. The testbench figures come from the
frozen RTL; the layout figures come from run p4, the first pass to GDS,
whose RTL (b92430b) predates the freeze, so the frozen RTL has not been
through the layout yet.

Closed:

- every unit and all ten macros in the RTL at full size, K set to 4 from the
  cell counts (`runs/k_choice.rst`);
- the testbench passes all ten runs on the frozen RTL, every LLR beat
  bit-exact with the model, with `cycles_per_vector` 8 and `latency_cycles`
  41 against their goals of 8 and 45;
- the second review of the plan (R18 to R20 in `doc/design_review.rst`):
  both west senders restart together after a core reset, two ordinary flops
  after each reset synchronizer, one ring access outstanding, each with its
  run;
- the size check: 148,224 logic cells on the frozen netlist, within the
  150,000 allowed (s7, fb07a7d);
- coverage and mutants, in CI on the frozen RTL and in p4's whole run;
- the own checks of `doc/own_checks.rst`: scan shift through all nine
  chains, control outputs known after reset, the reset fan-out rule, and the
  utilization, SLVT and port-clock figures, all passing on p4's final
  database except the four-state simulation, which found `llr_last` unknown
  there (fixed in 0b30f6a and passing on the frozen netlist).

Open:

- setup at SS: -877 ps after routing in p4 (6,714 endpoints), worst in the
  preprocessor's lane operand path, with the tree at -495 ps; the timing
  fixes of the frozen RTL have not been through the layout, and the
  trial-netlist goal of about -50 ps after placement is not reached;
- hold at the scan inputs (352 endpoints at FF), slew after routing (up to 19.9 ns on 16 tree pins), 133 ports
  without buffers, clock slew and port skew (`runs/p4_full_pass.rst` gives
  the fix for each class);
- power and IR drop have not run: the netlists keep the port buses now,
  and the gate-level runs pass on run s3's synthesized and placed netlists
  (`runs/s2_synth_names.rst`), but both need a routed layout;
- the RTL check: synthesis keeps every register apart, named and at the
  RTL's array width, and 1,193 registers still differ, all through 36
  constant or unread registers that synthesis removes (run s3);
- the frozen RTL through the layout, and a whole run on it;
- the two ECO scripts have run only on a global-routed stand-in, up to
  incremental global route (`runs/e1_credit_trial.rst`,
  `runs/e2_tiebreak_trial.rst`): the database that `eco/fill.tcl` writes
  after fill does not read back yet, and detailed routing, the GDS and the
  whole sign-off of either revision have not run;
- the design is about three times the plan's 50,000 cells (148,224 logic
  cells frozen, 148,320 with the single-engine preprocessor of run p7); the
  single engine takes an estimate every 92 cycles for every split but is
  84,590 cells against its 25,000 and misses by 1,435 ps before repair
  (`doc/preproc.rst`).

There is one flat level, so flat timing across a hierarchy does not apply.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, setup | 1.01725 ns, WNS >= 0 | -877 ps after routing, extracted (sign-off: -877 ps) | p4, b92430b |
| hold, every corner | WNS >= 0 | -33 ps at SS, -21 ps at FF, scan inputs only | p4, b92430b |
| sustained rate | `cycles_per_vector` <= 8 | 8.000 | bench workload, fb07a7d |
| latency | `latency_cycles` <= 45 | 41 | bench workload, fb07a7d |
| cells | 50,000 planned, 150,000 logic cells at most | 149,492 logic cells (163,174 with buffers and ties), every register apart | size check, s3 (d6a0325, flow bb3ccaf) |
| outline | 1.5:1, 46% at RTL freeze | 321.84 x 213.84 um, frozen | RTL freeze, fb07a7d |
| SLVT share | at most 35% of cells | 1.6% | p4, b92430b |
| signal layers | M2 to M7 | M2 to M7, 1,227,115 um of wire | p4, b92430b |
| DRC, LVS | no marker | pass, pass | p4, b92430b |
| static IR drop | 3% per rail | not measured (power run could not bind) | p4, b92430b |
| register ring, scan shift | 100 MHz | shift: resets held high, +364 ps of setup after placement; chains pass the own shift simulation | s2, d6a0325 |

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macro_models/` holds behavioural models of the three SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated cases (by `model/gen_cases.py`) and the bad inputs of the own checks |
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

It runs `signoff run signoff/mdet.toml --only lock,design,bench,coverage,mutants`,
the flow through placement (failing on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
`signoff run --early` on the placed database, the floorplan and scan check,
and the own checks that need no clock tree (reset fan-out, four-state reset,
scan shift), each with its bad input. On a clean clone of commit e311127
with an empty HOME, `.ci/run` passed in 43 minutes on 15 cores.

`make -f flow/Makefile all` builds the GDS (`build/mdet/final.gds`), and
`make -f flow/Makefile signoff` runs the whole `signoff run` on it followed
by the own checks and their bad inputs.

The two ECOs after the netlist freeze ship as revisions of their own:
`mdet_credit` (credit counter on the LLR port) and `mdet_tiebreak` (ECO 1
and the lower symbol first on equal metrics). Each is a patch in `eco/`,
applied to a copy by `eco/eco.mk`, and a script on the routed database
before it (`eco/credit.tcl`, `eco/tiebreak.tcl`). `make signoff` at the
root builds all three revisions from a clean checkout to GDS and signs each
off with its own configuration (`signoff/mdet_credit.toml`,
`signoff/mdet_tiebreak.toml`) and the own checks; `make views` then writes
their hand-off views (`doc/integration.rst`, section Views).
