Run tf1: ECO 2's tie rule for siblings of equal metric
======================================================

The revised model orders candidates of equal metric by parent and then by the
lower symbol. The tie-break revision changed only exact distance ties: the
enumerator ranked siblings by distance, and the merge added that rank to its
counts. Siblings whose distances fall into the same step of 16, or whose
increments both saturate, have equal metrics but kept the nearer one first.
The hand-written case ``tie_metric`` shows it at K = 4: a full-tree QPSK
vector in which survivor 1 reaches the Q level of sorted layer 1 at metric
1,225 with E = 5 and r_11 = 9,543. Children +1 (D = 9,538) and -1 (D = 9,548)
both get the increment 596, and three candidates at 833, 1,520 and 1,715 put
the fourth place between them. The revision kept +1, the rule wants -1.

The fix adds ``mdet_tree_order`` to the patch, one per parent in stage 2. It
reads the registered distance ranks and metrics, keeps a pair's distance order
unless the low 12 bits of the two metrics are equal, and then puts the lower
symbol first. The merge adds these ranks instead of the enumerator's, and the
first child of a decision-feedback level is still read from ``enum_rank``. The
model's merge sorts by metric, parent and symbol under the lower-first rule.
The first form of the fix compared the metrics in stage 1, behind the metric
adders. Timed alone at SS without wires, that took the enumerator's ranks from
694 to 993 ps, against 762 ps for its metrics and 782 ps for the merge counts,
so we moved the comparison into stage 2, where the merge comes to 801 ps.

The ECO script keeps its rebuild of the midpoint comparisons and adds, for
each parent, the 156 gates of the order synthesized at its registers' pins
(``eco/tiebreak_order.sv``, listed by ``eco/module_cells.py`` in
``eco/tiebreak_cells.tcl``). The QN pins of ``enum_rank`` move to new nets, the
old nets take the inverse of the order, and the D pins of ``merge_first`` take
the first child by distance again. It was tried on a floorplan database of the
base netlist (``make -f flow/Makefile NUM_CORES=3 floorplan``), with the script
cut before placement. The edited netlist was simulated with 4,096 patterns of
register values biased towards midpoints and equal metrics, together with the
synthesized netlist of the patched RTL: the next state of each of the 3,874
flops of ``u_tree`` that both netlists hold came out the same. Sign-off's
equivalence check (``signoff run --only equiv`` with a scratch configuration
whose ``files.odb`` is the edited database and whose ``files.synth`` is the
base RTL with the patch's three tree files, synthesized by the flow) passes
in 58 s with no unproved point. On the unedited database the same check
fails with ``96 of 15411 registers' next states differ from the synthesised
netlist``, the 32 bits of ``enum_rank`` and 64 of ``merge_count``.

.. list-table::
   :header-rows: 1

   * - check
     - before (tie-break patch of 596a3f9)
     - after (6f461a3)
   * - ``make -f eco/eco.mk eco-tiebreak-bench``
     - ``BENCH FAIL ties: tie_metric vector 0 beat 0 expected d61877861249
       last 1 got d61db7861289 last 1 (cycle 6884)``
     - ``PASS bench 16 of 16 items passed``; ``tie_metric: 1 of 1 beats
       differ from the other tie rule's``
   * - ``make -f eco/eco.mk eco-tiebreak-base-bench``
     - not run
     - ``PASS bench 16 of 16 items passed``, the seven base case sets as
       committed
   * - ``make -f eco/eco.mk eco-credit-bench``
     - not run
     - ``PASS bench 16 of 16 items passed``
   * - ``make -f eco/eco.mk eco-tiebreak-mutants``
     - not run
     - ``PASS mutants 2 of 2 items passed, 677 s``: 28 of 30 caught over
       all modules, 17 of 20 in control logic
   * - merge counts, K = 4, alone at SS without wires
     - 782 ps
     - 801 ps
   * - ECO 2 cells added, trial
     - 121 (run e18, on p15)
     - 745, with 179 gates of the base logic removed
   * - the whole script on the base's placed database (``make -f
       flow/Makefile NUM_CORES=3 place``, no clock tree, no routing)
     - -
     - 745 cells added, 183 removed, 0 start cells moved, legalized with at
       most 3.0 um of displacement
   * - worst setup slack at the D pins, same placed database, ideal clocks,
       placement parasitics
     - ``merge_count`` -111.6 ps, ``enum_rank`` -256.2 ps, design -513.7 ps
     - ``merge_count`` -143.2 ps, ``enum_rank`` -306.8 ps, design -513.7 ps
   * - ``signoff run --only equiv``, trial database against the patched RTL
     - ``FAIL equiv``: 96 registers differ (unedited database)
     - ``PASS equiv 6 of 6 items passed, 58 s``

The case sets that the revision regenerates now differ from the base's in 2
vectors of ``mixed``, 1 of ``full``, 2 of ``splits_full`` and 7 of ``ties``.
The benches ran with ``ECO_CORES=2`` or 3.

The placed database is the base's before its timing repair, so its slack
is negative everywhere. The edit costs the merge counts 31.6 ps there, and the
rebuilt midpoint ranks 50.6 ps. ECO 2 is over its limit of 150 added cells,
and ``signoff/pending`` lists that. Not checked: the script on a routed database (routing, setup and hold
after the edit, and sign-off's gate-level and frozen checks on it). The
synthesized patched RTL drops the 16 bit-4 registers of ``merge_count``, whose
next state is always 0, while the ECO keeps them; the equivalence check above
accepts that. The K = 6 variant of the failing input was only run in the model, where the fix
gives the expected 0x09ffbef9f840. At K = 4 that input comes out the same
under both rules. Coverage of the patched revision was not run.
