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
exactly on a midpoint in half of them, and takes every net whose values
equal a comparison or its inverse. Its first version drew ``minus1`` as
``-r_kk``, as the tree loads it. It then found a base-rule net for every
midpoint of parents 0 and 2, and the patch was one gate on each (79 cells
in all), but sign-off's equivalence check, which leaves every register free,
found all 32 ``enum_rank`` registers different: those nets only matched
while ``minus1`` followed ``r_kk``. It now draws the two apart (bit 0 aside,
whose two flops synthesis merged), and on the trial database (the
global-routed stand-in of run e1, 405,104 instances) it took 78 s:

.. code-block:: text

   tie_nets: 0 base-rule nets patched, 4 parents rebuilt
   eco: 121 gates added, 170 gates of the base rule removed

No net of the flat netlist carries a base-rule bit on its own, since
synthesis folded them into the rank adders, but every ``e > m`` is a net.
So each parent's ranks are built again from the new bits as the RTL writes
them: an AND or NOR of ``e > m`` and ``flat`` for each midpoint, the
inverses, a three-term count (MAJ and two XORs) for each child, and the wide
and narrow cases through AND and AO22, 30 gates a parent. They drive the
nets of ``child_rank``, which the tool finds by their values too, and the
base rule's gates that nothing reads any more are removed.

.. code-block:: text

   cells added 121 (fill 0)
   cells removed 170 (fill 409)
   start instances moved 0
   nets touched 167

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
     - -974.7
   * - hold WNS (ps)
     - -129.3
     - -129.3

This run started from the stand-in itself, not from ECO 1's result, because
ECO 1's re-filled database did not read back (run e1). Its reference for
the equivalence check is the stand-in's RTL with only the patched
``mdet_tree_enum.sv``, synthesized in full with ``flow/synth.tcl``. In the
earlier version of this run the re-filled database passed the read-back in
``eco/fill.tcl`` but then stopped sign-off's own ``read_db`` with the same
assertion as in run e1, so that fault does not even repeat reliably. The
checks below ran on the database before fill (``eco.odb``).

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 187 s
   FAIL  equiv        5 of 6 items passed, 372 s
           fail registers: 19 of 14193 registers' next states differ from the
           synthesised netlist: u_llr.scaled_sum[1][0], ...
           note: 13 registers of the final netlist have no partner:
           u_llr.scaled_sum[4][0], ...

The frozen figures are 121 cells added, 170 removed and none moved or
resized, within the goals of 150 and 1,600. All 32 ``enum_rank`` registers
are now proved equal to the resynthesized patched RTL. What still fails is
the same set of ``u_llr.scaled_sum`` registers as in run e1, which neither
ECO touches (run e1 gives the cause). The first version's result, with 32
``enum_rank`` registers different, is the reason the generator changed.
ECO 2 adds no flop, so its scan chains are those of its start.

With 121 of the 150 cells used, ECO 2 has little room left on the frozen
design if that database's enumerators need more gates or hold buffers.

What was not run: ECO 2 on ECO 1's result, detailed routing, extraction, the
GDS and the whole sign-off.
