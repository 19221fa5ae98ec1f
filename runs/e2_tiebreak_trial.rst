Run e2: ECO 2 (tie-break order) on a trial database
===================================================

ECO 2 changes one function of the enumerators, ``higher_first``, from
``(e >= m) | flat`` to ``(e > m) & ~flat`` at each of the five midpoints of
each parent. A cone copy from the resynthesized enumerator would replace
the comparators themselves: the patched module alone synthesizes to 2,341
cells against 2,419, so that way is hundreds of cells over the
specification's 150. Synthesis keeps no names inside the enumerators, but
the module's own netlist holds a net for each base-rule bit and a separate
net for ``e > m``, so the edit can be one gate per comparison once those
nets are found.

``eco/tie_nets.py`` finds them in the start database's netlist. It simulates
4,096 patterns of random register values, with each parent's target set
exactly on a midpoint in half of them and ``minus1`` following ``-r_kk`` as
in the tree, and takes every net whose values equal a comparison or its
inverse. In the flat netlist of this trial database (the global-routed
stand-in of run e1, 405,104 instances) it took 78 s:

.. code-block:: text

   tie_nets: 20 base-rule nets patched, 2 parents rebuilt
   eco: 79 gates added, 107 gates of the base rule removed
   cells added 79 (fill 0)
   cells removed 107 (fill 448)
   start instances moved 0
   nets touched 135

Parents 0 and 2 have a net for every base-rule bit, some of them twice
(cloned gates), and each of those 20 nets is now driven by one AND, NOR,
NAND or OR of ``e > m`` and ``flat``. In parents 1 and 3 synthesis folded
the ``-2r`` bit into the rank adders, so their ranks are built again from
the new bits as the RTL writes them (three-term counts with MAJ and XOR,
and the narrow case through AO22), 30 gates each, on the nets of
``child_rank``, which the tool also finds by their values. The gates of the
base rule that nothing reads any more are removed.

.. list-table:: Slack at SS (setup) and FF (hold), placement estimates
   :header-rows: 1

   * - figure
     - start
     - after ECO 2
   * - setup WNS (ps)
     - -616.2
     - -616.2
   * - setup TNS (ns)
     - -973.9
     - -974.2
   * - hold WNS (ps)
     - -129.3
     - -129.3

This run started from the stand-in itself, not from ECO 1's result, because
ECO 1's re-filled database did not read back (run e1). Its reference for
the equivalence check is the stand-in's RTL with only the patched
``mdet_tree_enum.sv``, synthesized in full with ``flow/synth.tcl``. The
re-filled database passed the read-back in ``eco/fill.tcl`` here but then
stopped sign-off's own ``read_db`` with the same assertion, so the fault is
not even repeatable, and the checks below ran on the database before fill.

CHECKS

What was not run: ECO 2 on ECO 1's result, detailed routing, extraction, the
GDS and the whole sign-off.
