Release 1.0: make signoff on the release branch
===============================================

Release 1.0 is commit e41b80d on the branch ``release-1.0``, tagged
``v1.0``. The branch is main at 6f711d9 with these changes. Its flow goes
from the tree straight to the repair after it, without the scan
re-stitch, so that make takes run p11's routed base by its digests: every
stage's inputs match p11's, checked stage by stage before the run. Its
pending list carries the figures of the sign-off run so11p on that base
(``runs/so11p_signoff_p11.rst``) and a row for ECO 1's frozen placement.
Its root Makefile runs the own checks of each revision beside the
sign-off runs, and gives a revision that joins no flop its start's chain
report.

No revision is signed off. Run r5, ``make signoff`` on a clean clone of
e41b80d, ended with SIGNOFF OPEN for all three revisions: every check that
fails stands in ``signoff/pending`` with its figure, and the own checks
pass on all three. The release ships from p11's routed database and the
two ECO databases built on it.

The build folder was a copy of p11's. Four make calls built and judged
the revisions, each ``make signoff`` on a clean clone of the branch, each
taking from their digests what the one before had made:

- r2, ``make signoff SIGNOFF_CORES=5 SIGNOFF_ARGS=--record`` on 27284d7
  (18:02 UTC). A first start of the same command at 17:47 was stopped
  during ECO 1's synthesis, so that the pending list could first be
  checked by run so11p; the second start made that synthesis again. Make
  took the base from its digests and made only its two clock reports and
  its GDS again, which p11 had made by file dates. It built
  ``mdet_credit`` and was stopped once that revision's GDS was written
  (20:30), before any sign-off run, so that the sign-off runs would read
  the pending list of 171c62e.
- r3, the same command on 171c62e (20:31), which differs from 27284d7 in
  the pending list alone. Make found the base and ``mdet_credit`` up to
  date, took the tie-break copy's synthesis from its digest (made
  beforehand from the same files), and built ``mdet_tiebreak``. It was
  stopped once that revision's GDS was written, before its sign-off runs
  had done any work, because the own checks would have run for about an
  hour after them.
- r4, ``make signoff SIGNOFF_CORES=4 SIGNOFF_ARGS=--record`` on 644eb02,
  whose root Makefile runs the own checks beside the three sign-off runs.
  Make found all three revisions up to date and ran the sign-off runs and
  the own checks. It was cut by a stop of the machine's runs while the
  three DRC checks were between 53% and 64% of their windows; its own
  checks had ended, with ECO 2's scan shift check failing on a missing
  chain report (below).
- r5, ``make signoff SIGNOFF_CORES=4 SIGNOFF_ARGS=--record`` on e41b80d
  (01:49 to 04:17 UTC, 2 h 28 min, beside two trials on copies of p11's
  databases and the first stages of run p12). Make found the base and
  both ECO revisions up to date (``mdet_credit: inputs unchanged, its
  database and GDS are kept``, the same for ``mdet_tiebreak``), made the
  two patched copies and their synthesis again from their digests, and
  ran the three sign-off runs and the own checks. It ended with exit 0.

ECO 1 on the base
-----------------

``eco/credit.tcl`` on p11's final database (417,225 instances):

.. code-block:: text

   eco credit
   cells added 56 (fill 0)
   cells removed 1 (fill 136)
   start instances moved 0
   nets touched 60
   setup wns before -205.5 ps, after -205.5 ps (placement estimate)
   hold wns before -0.5 ps, after -0.5 ps (placement estimate)

Six new flops joined scan chain 5 ahead of ``llr_data[7]``, and six hold
buffers were added. Detailed routing over the whole die took 1 h 49 min on
8 threads (violations 369, 117, 103, 0), peaking at 47.4 GB with up to
23 GB in swap, and left 1,152,115 um of wire and 1,779,850 vias (p11:
1,151,780 um).

ECO 2 on ECO 1's database
-------------------------

``eco/tiebreak.tcl`` of b4a3622, which builds the ranks of every
enumerator parent again and patches no net, on ``mdet_credit``'s final
database (417,242 instances):

.. code-block:: text

   tie_nets: 4 parents rebuilt
   eco: 121 gates added, 169 gates of the base rule removed
   eco tiebreak
   cells added 121 (fill 0)
   cells removed 169 (fill 414)
   start instances moved 0
   nets touched 166
   setup wns before -205.5 ps, after -205.5 ps (placement estimate)
   hold wns before -0.5 ps, after -0.5 ps (placement estimate)
   eco: wires of 631 nets destroyed

The 121 gates are those of trial e10t on p11's global-route database. The
first iteration of the detailed route took 1 h 26 min, beside CI at low
priority and with up to 22 GB in swap, and left 2,106 violations (run e7
on p10's database: 50 minutes and 1,549). The route ended with no
violation after four iterations (2,106, 163, 138, 0) in 2 h 28 min,
peaking at 47.6 GB, and left 1,153,438 um of wire and 1,781,572 vias. Fill
and the GDS followed in the same make call (23:25).

Sign-off runs
-------------

Run r5's three sign-off runs (four cores each) ended as follows, in the
order in which their groups ended; the reasons of pending items are cut to
``[pending]``. Every group that fails is open on a pending row: slack,
clocks and electrical on all three, and the frozen placement of
``mdet_credit``. DRC, routing, LVS, equivalence, gate-level simulation,
power, IR drop, crossings, the RTL check, mutants and the goals pass on
all three. ``runs/signoff.csv`` holds the figures that r5 recorded.

The two ECO revisions miss on ``llr_valid`` by 44.2 and 45.2 ps at SS,
against 18.9 ps for the base, because ECO 1 puts an AND gate with the
credit flag after the port's driver. ECO 1's port-register skew also
misses at TT (51.3 ps, ``ring_full``). All of these fall under the
pending rows. Run r4 had given the same figure in every group that it
finished.

``mdet``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 148 s
   PASS  size         2 of 2 items passed, 182 s
   PASS  structure    7 of 7 items passed, 252 s
   PASS  bench        14 of 14 items passed, 336 s
   PASS  coverage     3 of 3 items passed, 484 s
   PASS  crossings    8 of 8 items passed, 668 s
   PASS  equiv        6 of 6 items passed, 888 s
   PASS  placement    4 of 4 items passed, 957 s
   PASS  grid         7 of 7 items passed, 2371 s
   PASS  lvs          7 of 7 items passed, 2896 s
   PASS  gatesim      20 of 20 items passed, 3937 s
   OPEN  electrical   7 of 13 items passed, 4217 s
           fail slew/func/SS: 141 pins over; worst _159363_/B 0.375 ns (at most 0.32), _158970_/B 0.3739 ns (at most 0.32)  [pending]
           fail slew/func/TT: 17 pins over; worst u_preproc_stage._15270_/A1 0.3302 ns (at most 0.32), u_preproc_stage._15339_/A1 0.33 ns (at most 0.32)  [pendin
           fail slew/func/FF: 54 pins over; worst u_preproc_stage._15270_/A1 0.3413 ns (at most 0.32), u_preproc_stage._15339_/A1 0.3411 ns (at most 0.32)  [pend
           fail slew/shift/SS: 141 pins over; worst _159363_/B 0.375 ns (at most 0.32), _158970_/B 0.3739 ns (at most 0.32)  [pending]
           fail slew/shift/TT: 17 pins over; worst u_preproc_stage._15270_/A1 0.3302 ns (at most 0.32), u_preproc_stage._15339_/A1 0.33 ns (at most 0.32)  [pendi
           fail slew/shift/FF: 54 pins over; worst u_preproc_stage._15270_/A1 0.3413 ns (at most 0.32), u_preproc_stage._15339_/A1 0.3411 ns (at most 0.32)  [pen
   PASS  parasitics   3 of 3 items passed, 4222 s
   PASS  corners      11 of 11 items passed, 4234 s
   OPEN  slack        33 of 39 items passed, 4236 s
           fail setup/func/SS: -0.22315 ns (at least 0), preproc_rst_n$_DFF_P_/QN to u_preproc.u_first.x_select[70]$_DFF_P_/D; 1043 of 30932 endpoints miss, by 8
           fail output_setup/func/SS: -0.018926 ns (at least 0), u_core_reset.u_second/QN to llr_valid; 1 of 61 endpoints miss, by 0.01893 ns in all  [pending]
           fail hold/func/TT: -0.00104 ns (at least 0), u_rotate.carry_b[73]$_DFF_P_/QN to u_preproc.u_second.norm[2][3]$_DFFE_PP_/SI; 1 of 30930 endpoints miss,
           fail hold/func/FF: -0.009573 ns (at least 0), u_mat_ring.bank_write[962]$_DFFE_PP_/QN to u_regs.request_sync$_SDFF_PN0_/SI; 25 of 30930 endpoints miss
           fail hold/shift/TT: -0.00104 ns (at least 0), u_rotate.carry_b[73]$_DFF_P_/QN to u_preproc.u_second.norm[2][3]$_DFFE_PP_/SI; 1 of 30927 endpoints miss
           fail hold/shift/FF: -0.009573 ns (at least 0), u_mat_ring.bank_write[962]$_DFFE_PP_/QN to u_regs.request_sync$_SDFF_PN0_/SI; 25 of 30927 endpoints mis
   PASS  rtl          7 of 7 items passed, 4374 s
   PASS  power        4 of 4 items passed, 4499 s
   PASS  exceptions   3 of 3 items passed, 5797 s
   OPEN  clocks       13 of 16 items passed, 5797 s
           fail port_skew/func/SS/clk: 0.064268 ns (at most 0.050863), ring_full$_SDFF_PN0_/CLK at 0.5203, mean 0.4561; 1 of 312 port registers over  [pending]
           fail slew/func/TT: 105.67 ps (at most 60), u_mat_ring.bank_write[849]$_DFFE_PP_/CLK; 23 of 14803 pins over  [pending]
           fail slew/shift/TT: 105.67 ps (at most 60), u_mat_ring.bank_write[849]$_DFFE_PP_/CLK; 23 of 14803 pins over  [pending]
   PASS  constrained  19 of 19 items passed, 5798 s
   PASS  sdc          21 of 21 items passed, 5799 s
   PASS  macros       15 of 15 items passed, 6286 s
   PASS  ir           2 of 2 items passed, 6506 s
   PASS  routing      5 of 5 items passed, 7461 s
   PASS  drc          3 of 3 items passed, 8476 s
   PASS  mutants      2 of 2 items passed, 8479 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_vector=8 bench_latency_cycles=41 synth_cells=1.6056e+05 die_area_um2=69984 core_area_um2=67670 cell_area_um2=21698 wire_leng
   SIGNOFF OPEN mdet (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``mdet_credit``:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 259 s
   PASS  size         2 of 2 items passed, 259 s
   PASS  structure    7 of 7 items passed, 348 s
   PASS  bench        16 of 16 items passed, 401 s
   PASS  placement    4 of 4 items passed, 586 s
   PASS  coverage     3 of 3 items passed, 672 s
   PASS  equiv        6 of 6 items passed, 1092 s
   PASS  grid         7 of 7 items passed, 2760 s
   PASS  gatesim      24 of 24 items passed, 2827 s
   OPEN  frozen       10 of 11 items passed, 3017 s
           fail placement: 1 changes: input807 (removed)  [pending]
   PASS  lvs          7 of 7 items passed, 3572 s
   PASS  crossings    8 of 8 items passed, 3614 s
   PASS  parasitics   3 of 3 items passed, 3897 s
   OPEN  electrical   7 of 13 items passed, 3897 s
           fail slew/func/SS: 141 pins over; worst _159363_/B 0.375 ns (at most 0.32), _158970_/B 0.3739 ns (at most 0.32)  [pending]
           fail slew/func/TT: 17 pins over; worst u_preproc_stage._15270_/A1 0.3302 ns (at most 0.32), u_preproc_stage._15339_/A1 0.33 ns (at most 0.32)  [pendin
           fail slew/func/FF: 54 pins over; worst u_preproc_stage._15270_/A1 0.3413 ns (at most 0.32), u_preproc_stage._15339_/A1 0.3411 ns (at most 0.32)  [pend
           fail slew/shift/SS: 141 pins over; worst _159363_/B 0.375 ns (at most 0.32), _158970_/B 0.3739 ns (at most 0.32)  [pending]
           fail slew/shift/TT: 17 pins over; worst u_preproc_stage._15270_/A1 0.3302 ns (at most 0.32), u_preproc_stage._15339_/A1 0.33 ns (at most 0.32)  [pendi
           fail slew/shift/FF: 54 pins over; worst u_preproc_stage._15270_/A1 0.3413 ns (at most 0.32), u_preproc_stage._15339_/A1 0.3411 ns (at most 0.32)  [pen
   OPEN  slack        33 of 39 items passed, 3911 s
           fail setup/func/SS: -0.22305 ns (at least 0), preproc_rst_n$_DFF_P_/QN to u_preproc.u_first.x_select[70]$_DFF_P_/D; 1018 of 30944 endpoints miss, by 8
           fail output_setup/func/SS: -0.044188 ns (at least 0), u_core_reset.u_second/QN to llr_valid; 1 of 61 endpoints miss, by 0.04419 ns in all  [pending]
           fail hold/func/TT: -0.000963 ns (at least 0), u_rotate.carry_b[73]$_DFF_P_/QN to u_preproc.u_second.norm[2][3]$_DFFE_PP_/SI; 1 of 30942 endpoints miss
           fail hold/func/FF: -0.009022 ns (at least 0), u_mat_ring.bank_write[962]$_DFFE_PP_/QN to u_regs.request_sync$_SDFF_PN0_/SI; 27 of 30942 endpoints miss
           fail hold/shift/TT: -0.000963 ns (at least 0), u_rotate.carry_b[73]$_DFF_P_/QN to u_preproc.u_second.norm[2][3]$_DFFE_PP_/SI; 1 of 30939 endpoints mis
           fail hold/shift/FF: -0.009022 ns (at least 0), u_mat_ring.bank_write[962]$_DFFE_PP_/QN to u_regs.request_sync$_SDFF_PN0_/SI; 27 of 30939 endpoints mis
   PASS  corners      11 of 11 items passed, 3911 s
   PASS  rtl          7 of 7 items passed, 4575 s
   PASS  macros       15 of 15 items passed, 5320 s
   PASS  exceptions   3 of 3 items passed, 5470 s
   OPEN  clocks       12 of 16 items passed, 5471 s
           fail port_skew/func/SS/clk: 0.065196 ns (at most 0.050863), ring_full$_SDFF_PN0_/CLK at 0.5216, mean 0.4564; 1 of 313 port registers over  [pending]
           fail slew/func/TT: 105.67 ps (at most 60), u_mat_ring.bank_write[849]$_DFFE_PP_/CLK; 23 of 14809 pins over  [pending]
           fail port_skew/func/TT/clk: 0.051286 ns (at most 0.050863), ring_full$_SDFF_PN0_/CLK at 0.3936, mean 0.3423; 1 of 313 port registers over  [pending]
           fail slew/shift/TT: 105.67 ps (at most 60), u_mat_ring.bank_write[849]$_DFFE_PP_/CLK; 23 of 14809 pins over  [pending]
   PASS  constrained  19 of 19 items passed, 5471 s
   PASS  sdc          21 of 21 items passed, 5472 s
   PASS  power        4 of 4 items passed, 5797 s
   PASS  ir           2 of 2 items passed, 6922 s
   PASS  routing      5 of 5 items passed, 7624 s
   PASS  mutants      2 of 2 items passed, 8320 s
   PASS  drc          3 of 3 items passed, 8728 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_vector=8 bench_latency_cycles=41 bench_late_cycles_per_vector=15.2 synth_cells=1.6096e+05 die_area_um2=69984 core_area_um2=6
   SIGNOFF OPEN mdet_credit (not signed off): 25 passed; open: frozen, slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults, recor

``mdet_tiebreak``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 252 s
   PASS  size         2 of 2 items passed, 295 s
   PASS  structure    7 of 7 items passed, 358 s
   PASS  bench        16 of 16 items passed, 410 s
   PASS  placement    4 of 4 items passed, 532 s
   PASS  coverage     3 of 3 items passed, 700 s
   PASS  grid         7 of 7 items passed, 806 s
   PASS  equiv        6 of 6 items passed, 1338 s
   PASS  gatesim      24 of 24 items passed, 2657 s
   PASS  frozen       9 of 9 items passed, 2978 s
   PASS  crossings    8 of 8 items passed, 3224 s
   PASS  lvs          7 of 7 items passed, 3630 s
   OPEN  electrical   7 of 13 items passed, 3733 s
           fail slew/func/SS: 147 pins over; worst _159363_/B 0.375 ns (at most 0.32), _158970_/B 0.3739 ns (at most 0.32)  [pending]
           fail slew/func/TT: 17 pins over; worst u_preproc_stage._15270_/A1 0.3302 ns (at most 0.32), u_preproc_stage._15339_/A1 0.33 ns (at most 0.32)  [pendin
           fail slew/func/FF: 54 pins over; worst u_preproc_stage._15270_/A1 0.3413 ns (at most 0.32), u_preproc_stage._15339_/A1 0.3411 ns (at most 0.32)  [pend
           fail slew/shift/SS: 147 pins over; worst _159363_/B 0.375 ns (at most 0.32), _158970_/B 0.3739 ns (at most 0.32)  [pending]
           fail slew/shift/TT: 17 pins over; worst u_preproc_stage._15270_/A1 0.3302 ns (at most 0.32), u_preproc_stage._15339_/A1 0.33 ns (at most 0.32)  [pendi
           fail slew/shift/FF: 54 pins over; worst u_preproc_stage._15270_/A1 0.3413 ns (at most 0.32), u_preproc_stage._15339_/A1 0.3411 ns (at most 0.32)  [pen
   PASS  parasitics   3 of 3 items passed, 3737 s
   OPEN  slack        33 of 39 items passed, 3744 s
           fail setup/func/SS: -0.22304 ns (at least 0), preproc_rst_n$_DFF_P_/QN to u_preproc.u_first.x_select[70]$_DFF_P_/D; 1038 of 30944 endpoints miss, by 8
           fail output_setup/func/SS: -0.045159 ns (at least 0), u_core_reset.u_second/QN to llr_valid; 1 of 61 endpoints miss, by 0.04516 ns in all  [pending]
           fail hold/func/TT: -0.001133 ns (at least 0), u_rotate.carry_b[73]$_DFF_P_/QN to u_preproc.u_second.norm[2][3]$_DFFE_PP_/SI; 1 of 30942 endpoints miss
           fail hold/func/FF: -0.009354 ns (at least 0), u_mat_ring.bank_write[962]$_DFFE_PP_/QN to u_regs.request_sync$_SDFF_PN0_/SI; 26 of 30942 endpoints miss
           fail hold/shift/TT: -0.001133 ns (at least 0), u_rotate.carry_b[73]$_DFF_P_/QN to u_preproc.u_second.norm[2][3]$_DFFE_PP_/SI; 1 of 30939 endpoints mis
           fail hold/shift/FF: -0.009354 ns (at least 0), u_mat_ring.bank_write[962]$_DFFE_PP_/QN to u_regs.request_sync$_SDFF_PN0_/SI; 26 of 30939 endpoints mis
   PASS  corners      11 of 11 items passed, 3746 s
   PASS  rtl          7 of 7 items passed, 4314 s
   PASS  exceptions   3 of 3 items passed, 5079 s
   OPEN  clocks       13 of 16 items passed, 5080 s
           fail port_skew/func/SS/clk: 0.064588 ns (at most 0.050863), ring_full$_SDFF_PN0_/CLK at 0.5208, mean 0.4562; 1 of 313 port registers over  [pending]
           fail slew/func/TT: 105.67 ps (at most 60), u_mat_ring.bank_write[849]$_DFFE_PP_/CLK; 23 of 14809 pins over  [pending]
           fail slew/shift/TT: 105.67 ps (at most 60), u_mat_ring.bank_write[849]$_DFFE_PP_/CLK; 23 of 14809 pins over  [pending]
   PASS  constrained  19 of 19 items passed, 5080 s
   PASS  sdc          21 of 21 items passed, 5080 s
   PASS  macros       15 of 15 items passed, 5252 s
   PASS  power        4 of 4 items passed, 5556 s
   PASS  ir           2 of 2 items passed, 6364 s
   PASS  routing      5 of 5 items passed, 7360 s
   PASS  mutants      2 of 2 items passed, 7847 s
   PASS  drc          3 of 3 items passed, 8530 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_vector=8 bench_latency_cycles=41 bench_late_cycles_per_vector=15.2 synth_cells=1.6067e+05 die_area_um2=69984 core_area_um2=6
   SIGNOFF OPEN mdet_tiebreak (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record


Own checks
----------

Run r5 ran each revision's own checks beside its sign-off run, each with
its bad input (``doc/own_checks.rst``):

.. list-table::
   :header-rows: 1

   * - check
     - ``mdet``
     - ``mdet_credit``
     - ``mdet_tiebreak``
   * - scan shift through every chain
     - pass
     - pass
     - pass (ECO 1's chain report, carried over)
   * - four-state reset simulation
     - pass
     - pass
     - pass
   * - targets (utilization, SLVT share, port-register skew, insertion) and floorplan
     - pass
     - pass
     - pass
   * - reset fan-out
     - pass
     - pass
     - pass
   * - each check on its bad input
     - rejected
     - rejected
     - rejected

Each bad input was rejected for its own reason, as the log reads on each
revision: chain 3 with 56 (base) or 59 (ECO revisions) samples wrong, 800
unknown samples of the reset simulation, an SLVT share over a limit of
0.5%, and two loads of a synchronized reset that break the fan-out rule.

In run r4, ECO 2's scan shift check had failed. ECO 2 joins no flop to a
chain, and its script wrote no chain report, so the check had nothing to
read, and the bad-input run counted the missing report as a rejection.
The scan shift script run by hand on ECO 2's final database with ECO 1's
chain report passed (run r4s: 14,803 scan flops on nine chains, no sample
wrong, 16 minutes). e41b80d copies the start's report to a revision that
joins no flop and makes the report a prerequisite of both scan shift runs,
so that a missing report stops make; r5 ran with that.

Frozen placement of ECO 1
-------------------------

``mdet_credit`` failed its frozen placement on one removed cell,
``input807``, the port buffer of ``llr_ready``. In p11 the late repair put
a hold buffer between the pin and that port buffer. The script took the
net behind the first buffer from the pin as llr_ready, moved the old loads
from behind the port buffer to the sent beat, and then removed the port
buffer, which had no load left. On p10's database (run e6) the frozen
check had passed; why no port buffer went there was not looked into.
Main's script follows the chain of
single buffers from the pin to its end (1cb4894), so the port buffer keeps
the credit logic as its load; it has not yet run on a database.
