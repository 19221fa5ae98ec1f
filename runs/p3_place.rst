Run p3: placement after the second timing round
===============================================

Commit 7de88d2, the flow as committed there, 6 threads, from a clean build
folder (``make -f flow/Makefile all``).

What changed since p2
---------------------

- Tree engine: one carry-save metric sum per child sign in stage 1, and the
  children's next targets formed in stage 2, so stage 3 only selects.
- Preprocessor: registered pivot comparisons, writebacks from registered old
  values, accumulators loaded with the rounding bias a cycle early.
- Top: the ten reset copies kept apart (p2 had them merged into one flop).
- Flow: the die width follows the rounded height.

Result after detailed placement
-------------------------------

.. code-block:: text

   utilization 49.4 %
   setup wns -1371.1 ps
   setup tns -2715329.9 ps
   setup failing endpoints 5959
   hold wns -7.7 ps
   cells L   169254   98.4 %
   cells R     2674    1.6 %
   cells SL     148    0.1 %

The synthesized netlist has 177,205 cells (32,680 um2 with the macros), and
the die is 330.48 x 220.32 um.

.. list-table::
   :header-rows: 1

   * - unit
     - placed cells
     - flops
     - worst slack (ps)
     - p2 (ps)
   * - preprocessor
     - 97,182
     - 6,831
     - -1,371
     - -1,772
   * - tree engine
     - 39,951
     - 4,170
     - -266
     - -525
   * - LLR unit
     - 15,963
     - 1,107
     - -352
     - -365
   * - matrix ring
     - 2,504
     - 751
     - -365
     - -365
   * - vector buffer
     - 4,049
     - 415
     - -169
     - -275
   * - rotation
     - 10,029
     - 986
     - -121
     - -155
   * - total
     - 172,076
     - 14,528
     - -1,371
     - -1,772

The paths from the reset copies are gone. The preprocessor's worst path is
again the second stage's state decoded into the operand select of all four
lanes, into ``factor_b2`` of lane 2. The tree engine's worst path starts at
the entry pointer and ends in stage 1's metric sum.

Timing repair
-------------

The repair stage (``repair_timing`` on the worst 5% of the failing
endpoints, with RVT and SLVT swaps, 30 minutes) then gave:

.. code-block:: text

   utilization 49.6 %
   setup wns -493.5 ps
   setup tns -1547483.9 ps
   setup failing endpoints 5709
   cells L   167022   96.7 %
   cells R     2486    1.4 %
   cells SL    3286    1.9 %
   hold wns -12.4 ps (fast corner, ideal clocks), 519 endpoints

The 5% reached only preprocessor endpoints again, so the other units keep
their figures from before repair. Next: the preprocessor's operand selects
formed a cycle early as registered one-hot selects, the lane pre-adds out of
the issue cycle, and a repair that covers every unit.
