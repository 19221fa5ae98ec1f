Run p18: main's base with the one-flop mailbox request
======================================================

Run
---

``make -f flow/Makefile NUM_CORES=12 gds`` on a clean clone of 9a98fea (the
one-flop mailbox request and a second setup repair in the late repair), from
16:33 UTC. Its late repair printed -4,286.3 ps after the slew repair, because
the figure was read with ``scan_en`` and ``test_mode`` free, and the second
setup repair would have run that way too. The run was stopped at 17:47 UTC,
before that repair, and the late repair was run again from the global route
on b60e025, which holds the test pins for the second setup repair and for
every figure it prints. The route and the stages after it ran in the same
make call, to GDS at 20:06 UTC.

Stages
------

.. list-table::
   :header-rows: 1

   * - setup at SS (flow's reports)
     - p17 (209d060)
     - p18 (b60e025)
   * - placement repair
     - -23.5 ps (p16)
     - -24.7 ps
   * - after the clock tree
     - -92.2 ps (p16)
     - -112.5 ps
   * - global route
     - -273.9 ps (p16)
     - -242.2 ps on 2,085 endpoints
   * - late repair, after its first setup repair
     - -27.1 ps
     - -29.3 ps
   * - after the slew repair, then the hold repair (725 buffers)
     - not printed
     - -30.1 ps, then -40.6 ps
   * - after the second setup repair
     - not run
     - +0.1 ps
   * - late repair's end (legalization and incremental route)
     - -86.4 ps on 306 endpoints
     - -70.2 ps on 189 endpoints
   * - detailed route (extracted), before the swap stage
     - not routed
     - -168.9 ps on 363 endpoints
   * - final, after the swap stage
     - not routed
     - -143.9 ps on 86 endpoints, TNS -6.0 ns

The detailed route took 61 minutes to 0 violations (peak 47.7 GB). Hold at
FF ends at +2.0 ps and at TT at +6.5 ps. 42 pins at any corner stay over
the slew limit of 320 ps (worst 473.9 ps), and the swap stage's slew step
found no driver to make faster. Cells: 164,606, 4.0% SLVT.

Worst path of each unit in the final report:

.. code-block:: text

   u_preproc    -143.9  u_preproc.u_first.write_up_q[1]$_DFF_P_/QN -> u_preproc.mid_up_im[156]$_DFFE_PP_/D
   top            10.8  u_mat_ring.offered$_SDFF_PN0_/QN -> ent_avail$_SDFF_PN0_/D
   u_tree         13.5  u_tree.g_parent[3].u_enum.e[3]$_SDFFCE_PN0P_/QN -> u_tree.enum_metric[214]$_DFF_P_/D
   u_llr          42.9  srv_estimate[113]$_DFFE_PP_/QN -> u_llr.g_slot[7].u_linear.magnitude[10]$_DFF_P_/D
   u_llr_out      48.3  llr_ready -> u_llr_out.shown_word[48]$_DFFE_PP_/D

The worst path at SS in the flow's final report, its last cells (arrival
in ps; the launch clock reaches the flop at 526.2 ps):

.. code-block:: text

   606.60 v u_preproc.u_first.write_up_q[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   871.37 v load_slew6760/Y (BUFx6f_ASAP7_75t_SL)      after 8 buffers in series
   922.15 v _149492_/Y (INVx11_ASAP7_75t_SL)           31 loads
  1132.34 v wire2869/Y (BUFx16f_ASAP7_75t_SL)          128.5 ps
  1321.59 v wire8491/Y (BUFx16f_ASAP7_75t_SL)          110.6 ps, 37 loads
  1517.68 v load_slew1088/Y (BUFx16f_ASAP7_75t_SL)     196.1 ps
  1609.56 v u_preproc.mid_up_im[156]$_DFFE_PP_/D       slack -143.9 ps

Reading
-------

Every unit but the preprocessor meets setup at SS, ``llr_ready`` included
(+48.3 ps). The second setup repair brought the late repair to +0.1 ps, and
legalizing its cells and the hold buffers, with the incremental route, cost
70 ps. The routed worst path is the first stage's write select
``write_up_q`` into the ``mid_up_`` registers: a select that fans out to
every bit of those registers, behind a chain of nine buffers, a NAND and an
INVx11 with 31 loads, and then two more BUFx16f levels whose wires take 110
to 196 ps each. The slew misses of the final report sit on the same nets
(``load_slew1088/A`` at 399 ps, the AO221 inputs behind it). The select
needs copies of its register near its loads, so that no single net spans
the preprocessor; this was not tried.

Sign-off
--------

Run so18 (``signoff run signoff/mdet.toml --record -j 5`` on a511ba3)
ended SIGNOFF FAIL with 26 checks passed. Setup at SS was open under its
pending row (-143.9 ps on 108 of 32,139 endpoints, by 6.1 ns in all), and
TT and FF passed. Slew failed, with no row then:

.. code-block:: text

   fail slew/func/SS: 36 pins over; worst clone12966/A 0.449 ns (at most 0.32), clone8309/A 0.4381 ns (at most 0.32)
   fail slew/func/TT: 34 pins over; worst clone12966/A 0.4568 ns (at most 0.32), clone8309/A 0.4456 ns (at most 0.32)
   fail slew/func/FF: 39 pins over; worst clone12966/A 0.4739 ns (at most 0.32), clone8309/A 0.4624 ns (at most 0.32)

The shift mode reads the same pins. The clones come from the late repair's
second setup repair, which no slew repair follows. Crossings (with the
one-flop request), equivalence, the RTL check, gate-level simulation, DRC,
LVS, routing, IR drop, power (64.4 mW), clocks, the constraint checks,
mutants, coverage and goals passed. Hold ended at +2.0 ps.

With slew's row in ``signoff/pending``, run so18p (``signoff run
signoff/mdet.toml --only slack,electrical`` on 3ebacaf) found slack and
electrical OPEN, every failing item under its row. The whole sign-off was
not run again with that list.

Not checked
-----------

The own checks (scan shift, four-state reset, targets, reset fan-out on the
final netlist) were not run on p18. The layout picture is
``runs/p18_routed.png``.
