Runs p6 and p7: the preprocessor's timing changes through placement
===================================================================

The flow through detailed placement (``make -f flow/Makefile place``, 3
threads) on the frozen RTL of run p5 with the preprocessor's timing changes
(see the preprocessor description, Timing), in the frozen outline of
321.84 x 213.84 um: run p6 on commit 3a01c37 and run p7 on commit bb70496,
which adds the 3 R + 1 update of the square root chosen by its trials and the
registered hold of the last pivot. No timing repair ran.

.. code-block:: text

   run p6                              run p7
   utilization 49.5 %                  utilization 49.6 %
   setup wns -1048.6 ps                setup wns -804.9 ps
   setup tns -616917.6 ps              setup tns -567031.0 ps
   setup failing endpoints 3236        setup failing endpoints 3105
   hold wns -1.8 ps                    hold wns -7.7 ps
   cells L   148550   97.6 %           cells L   148828   97.6 %

Synthesis counted 80,379 (p6) and 80,477 (p7) cells for the preprocessor,
against 83,989 for the frozen RTL, and 157,034 and 157,263 for the design,
against 160,878. Worst setup path by unit, before repair:

.. list-table::
   :header-rows: 1

   * - unit
     - p5 (ps)
     - p6 (ps)
     - p7 (ps)
   * - preprocessor
     - -1,582
     - -1,049
     - -805
   * - tree engine
     - -195
     - -243
     - -231
   * - ``top``
     - -435
     - -180
     - -210
   * - matrix ring
     - -20
     - -185
     - -100
   * - LLR unit
     - -23
     - -50
     - -51
   * - rotation
     - -99
     - met
     - met

The issue cycle of the preprocessor, the worst path of run p5, is at
-526 ps in p6 and -523 ps in p7. The worst path of p6 was one of the square
root (a radicand bit, a trial, the digit decode and the update of 3 R + 1),
which p7 takes to -603 ps. In p7 the worst paths are the R writeback
(-805 ps), the write enables of the pivot swap (-674 ps), the square root
and the divider of the second stage (-532 ps). The ``top`` entry of p6 ends
on an entry flop of the preprocessor's clock, that of p7 on ``chan_ready``
from the registered reset. The tree engine, the matrix ring and the LLR unit
have the same RTL as in run p5, so their changes are the spread of
placement. No clock tree, routing or sign-off ran on this RTL.
