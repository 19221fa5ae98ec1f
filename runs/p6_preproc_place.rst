Run p6: the preprocessor's timing changes through placement
===========================================================

The flow through detailed placement (``make -f flow/Makefile place``, 3
threads) on commit 3a01c37: the frozen RTL of run p5 with the preprocessor's
timing changes (see the preprocessor description, Timing), in the frozen
outline of 321.84 x 213.84 um. No timing repair ran.

.. code-block:: text

   utilization 49.5 %
   setup wns -1048.6 ps
   setup tns -616917.6 ps
   setup failing endpoints 3236
   hold wns -1.8 ps
   cells L   148550   97.6 %

Synthesis counted 80,379 cells for the preprocessor (83,989 for the frozen
RTL) and 157,034 for the design (160,878). Worst setup path by unit, before
repair, against run p5 at the same stage:

.. list-table::
   :header-rows: 1

   * - unit
     - p5 (ps)
     - p6 (ps)
   * - preprocessor
     - -1,582
     - -1,049
   * - tree engine
     - -195
     - -243
   * - matrix ring
     - -20
     - -185
   * - ``top`` (an entry flop of the preprocessor's clock)
     - -435
     - -180
   * - LLR unit
     - -23
     - -50
   * - rotation
     - -99
     - met

The issue cycle of the preprocessor, the worst path of run p5, is now at
-526 ps. The worst path is one of the square root (a radicand bit, a
trial, the digit decode and the update of 3 R + 1), followed by the R
writeback (-668 ps), the divider of the second stage (-554 ps) and the
write enables of the pivot swap (-541 ps). The tree engine, the matrix ring
and the LLR unit have the same RTL as in run p5, so their changes are the
spread of placement. No clock tree, routing or sign-off ran on this RTL.
