Run p15: main's base with the nets of many loads cut
====================================================

Run
---

A clean clone of main at 06c1706 in ``/work/p15``, its build folder a copy
of trial tw's (p14's stages up to the global route and tw's late repair,
all with the same inputs by their digests as 06c1706 gives them), one call
``make -f flow/Makefile gds`` at the pinned 12 threads, which took every
stage up to the late repair by its digest and ran the detailed route, the
swap stage, the final stage and the GDS from 22:18 to 23:36 UTC. The
detailed route took 61.5 minutes (peak 47.8 GB, with up to 17 GB of swap
in use) and ended with no violation. Every stage up to the global route is
p14's; the late repair is trial tw's (``runs/tw_split_nets.rst``).

.. image:: p15_routed.png

Figures
-------

The flow's own reports, both corners loaded:

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - p14
     - p15
   * - setup WNS, TNS, failing endpoints (final)
     - -271.1 ps, -78.1 ns, 971
     - -268.4 ps, -72.9 ns, 896
   * - worst by unit (final)
     - preprocessor -271.1, tree engine -58.6, top level -28.7 ps
     - preprocessor -268.4, top level -29.2 ps, tree engine +1.3 ps
   * - hold WNS (final)
     - +2.1 ps
     - +2.2 ps
   * - the swap stage's slew step: pins over 320 ps before, after
     - 242, 41
     - 1, 0
   * - the swap stage's hold step: endpoints under 2 ps at FF, TT
     - 19, 1
     - 22, 1
   * - pins over the slew limit in the final report
     - 41
     - 0
   * - cells (LVT, RVT, SLVT)
     - 161,709 (84.7%, 4.1%, 11.2%)
     - 164,475 (84.7%, 4.2%, 11.1%)
   * - utilization
     - 50.2%
     - 50.5%
   * - wire
     - 1,131,182 um
     - 1,147,673 um
   * - detailed route
     - 58 minutes, 0 violations
     - 61.5 minutes, 0 violations

The worst setup path is the same preprocessor path as on p13 and p14
(``u_first.shared_select[6]`` to ``g_lane[1].u_lane.factor_b2[21]``). Its
cause is in the RTL (``runs/a1_abc_preproc.rst``). The top level's worst
path is ``llr_ready`` into the LLR output register.

Sign-off
--------

Run so15: ``signoff run signoff/mdet.toml --record -j 10 --out
build/signoff/so15`` in ``/work/p15`` on b4c90a5 (main's pending list for
p15; no flow, RTL or constraint file differs from 06c1706), from 23:37 to
00:13 UTC. Verdict: SIGNOFF OPEN, with 27 checks passed and only ``slack``
open, on one item:

- setup in ``func`` at SS: -268.4 ps, ``u_first.shared_select[6]`` to
  ``g_lane[1].u_lane.factor_b2[21]``, 918 of 30,948 endpoints, 73.6 ns in
  all; setup at TT (+38.6 ps) and FF (+88.4 ps) passes, both on
  ``llr_ready`` into ``llr_data[3]``;
- ``electrical`` passes: no pin over the slew limit at any corner, in
  either mode (so13r on p13: 28 at SS, 20 at TT, 47 at FF);
- hold passes at every corner and in both modes (worst +2.19 ps), and so do
  the output budgets, clock slew and port skew, DRC, LVS, routing, the RTL
  check, equivalence, gate-level simulation, IR drop, power (64.0 mW),
  crossings, mutants and coverage.

The record wrote the base's rows of ``runs/signoff.csv``.

The worst path, from so15's ``timing/func/SS/setup.rpt`` (fanout, delay
and arrival in ns; the clock paths and some gates of the chain left out):

::

  u_preproc.u_first.shared_select[6]/CLK            0.5078  launch
   2  u_first.shared_select[6]/QN  SDFHx1      0.0734 0.5812
   6  u_preproc_stage._2577_       INVx2_SL    0.0344 0.6156
  13  load_slew3290                BUFx12f_SL  0.0310 0.6467
   1  u_preproc_stage._2818_       AO222x2_SL  0.0607 0.7074  operand select
   2  u_preproc_stage._2823_       OR3x2_SL    0.0895 0.8620
   3  u_preproc._371_              OR2x4_SL    0.0431 0.9965  into lane 1
   2  u_preproc_lane._508_         XNOR2x2_SL  0.0577 1.0542  y_re + y_im
      ... 22 MAJ, AO221, OA211, AND and OR gates ...
   1  _197418_                     AO21x1_SL   0.0148 1.7095  factor_b2[21]/D
  required 1.4411 (capture clock 1.4588, uncertainty 0.030, CRPR 0.0355,
  setup 0.0232): slack -0.2684

From the select register's output to the lane's boundary the path takes
415 ps, and the 22-bit operand adder behind it 713 ps, mapped as a ripple
chain (``runs/a1_abc_preproc.rst``).

Own checks
----------

``make -f flow/Makefile -k own-checks own-checks-bad OUT=build/mdet`` on
p15 (run own15, beside so15): scan shift through all nine chains, the
four-state reset simulation, the targets (SLVT 11.1% of 163,799 cells,
port registers within 34.6 ps of each other over 296 registers) and the
reset fan-out pass, and each check rejected its bad input.
