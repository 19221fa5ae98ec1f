Trial v1: the threshold-voltage swap on run p11's databases
===========================================================

Run p10 routed with 3,072 endpoints failing setup at SS (-302.8 ps) and
only 2.8% of its cells in SLVT, so the ``vt_swap`` stage (commit f93eab8)
swaps cells on the failing paths of the routed database to SLVT. Run p11,
the next base run, had not reached the detailed route when the stage was
written, so the stage was tried on p11's database after the tree and hold
repair (``post_cts.odb``, copied into a folder of its own) at 4 threads,
with placement parasitics standing in for the SPEF. A small wrapper, not kept in
the repository, made ``read_spef`` estimate the parasitics instead, and
estimated them again before every timing query that followed a swap.

The first try, on ``cts.odb`` and without that second estimate, stopped
with the stage's hold error: 271 endpoints were worse than before with no
swapped cell on or beside their worst paths. The reports showed why. After
the swaps the net from ``_167837_`` to the LLR buffer's write data, whose
cells had not changed, loaded its driver with 1.2 fF against 11.1 fF
before, so the estimated wires of nets next to swapped cells were lost
until the parasitics were estimated again. Extracted parasitics read from a
SPEF do not behave so: on a small routed database the wire capacitance
summed over every net was the same before and after swapping 341 cells.

The stage's own lines from the second try:

.. code-block:: text

   vt_swap: setup at SS before: wns -248.3 ps, tns -201895.5 ps, 2403 failing endpoints, 138 s
   vt_swap: hold before, test pins free: 24523 endpoints under 50 ps, 192 s
   vt_swap: round 1, 8500 cells swapped, setup wns -197.6 ps, 307 s
   vt_swap: round 2, 9812 cells swapped, setup wns -194.5 ps, 383 s
   vt_swap: round 3, 10529 cells swapped, setup wns -189.4 ps, 465 s
   vt_swap: round 4, 11093 cells swapped, setup wns -181.0 ps, 548 s
   vt_swap: round 5, 11639 cells swapped, setup wns -178.9 ps, 622 s
   vt_swap: round 6, 12060 cells swapped, setup wns -178.9 ps, 700 s
   vt_swap: 4 hold endpoints worse than before, 28 swaps undone, 783 s

.. list-table:: p11 after the tree, placement parasitics, 4 threads
   :header-rows: 1

   * - figure
     - before
     - after
   * - SLVT cells
     - 4,749 (2.9%)
     - 16,781 (10.3%)
   * - setup WNS at SS (ps)
     - -248.3
     - -186.4
   * - setup TNS at SS (ns)
     - -201.9
     - -40.6
   * - setup failing endpoints at SS
     - 2,403
     - 556
   * - hold WNS at FF (ps)
     - +3.8
     - +0.9
   * - hold WNS at SS, test pins free (ps)
     - +9.6
     - +9.6

The search stopped after round 6, whose WNS gain was under 1 ps. The worst
paths were then SLVT wherever the stage may swap, and the 28 cells given
back for hold cost 7.5 ps of WNS. The SLVT share stays far below the
limit of 35% (57,283 of 163,668 cells), so the limit did not bind. The
stage took 16 minutes, of which about 4 went into the estimates that the
routed run does not make. Run again with commit 4618fb7, which compares
hold slacks unrounded, it gave the same figures in 19 minutes, with p11's
late repair running beside it.

The check that every change is a swap between twins of the same size and
pins passed here. With the bad input (``tests/cases/vt_swap_bad.tcl``) on
the same database and wrapper, the stage stopped right after loading:

.. code-block:: text

   vt_swap: _141391_ would change from INVx1_ASAP7_75t_L to INVx13_ASAP7_75t_SL, whose size or pins differ

On the small routed database it stopped the same way, and with a moved
buffer, a flop swapped to SLVT and an inverter swapped to a wider master by
hand past the stage's own swap step, it listed all three and stopped before
saving. All 424 LVT and RVT cells of the kit that have an
SLVT twin have the same size, site, pin shapes and metal blockages as that
twin.

Not run in this trial: extraction and the SPEF on mdet's routed database,
the final stage on the swapped database, and sign-off's DRC of it.
