Run p5: the frozen RTL through placement
========================================

The flow through detailed placement (``make -f flow/Makefile place``, 6
threads) on a clean clone of 62ecd10, as ``.ci/run`` runs it: the RTL frozen
at fb07a7d with the channel pin register change of d463f33, in the frozen
outline of 321.84 x 213.84 um. No timing repair ran.

.. code-block:: text

   utilization 49.8 %
   setup wns -1582.0 ps
   setup tns -1541137.1 ps
   setup failing endpoints 4368
   hold wns -3.8 ps
   cells L   152671   97.8 %

Worst setup path by unit, before repair, against run p4 at the same stage:

.. list-table::
   :header-rows: 1

   * - unit
     - p4 (ps)
     - p5 (ps)
   * - preprocessor
     - -1,699
     - -1,582
   * - tree engine
     - -317
     - -195
   * - rotation
     - -243
     - -99
   * - LLR unit
     - -303
     - -23
   * - matrix ring
     - -484
     - -20
   * - vector buffer and clock-gate enables
     - -293 and -114
     - met

The failing endpoints fell from 6,357 to 4,368 and the total from -3,180 ns
to -1,541 ns. What is left is the preprocessor, whose lane operand selects
from the stage state miss by 1.6 ns before repair, and the tree loop. The
``top`` entry at -435 ps ends on an unnamed flop of the preprocessor's clock.
No clock tree, routing or sign-off ran on this RTL yet.
