Run p6: the single-engine preprocessor through placement
========================================================

The flow through detailed placement (``make -f flow/Makefile place``, 3
threads) on 8679dcd, the second single-engine preprocessor with the rest of
the RTL and the flow as in run p5, in the frozen outline of 321.84 x 213.84
um. No timing repair ran.

.. code-block:: text

   utilization 49.6 %
   setup wns -1823.7 ps
   setup tns -1977193.1 ps
   setup failing endpoints 4719
   hold wns -5.7 ps
   cells L   152026   97.9 %

Worst setup path by unit, before repair, against run p5 (the two-stage
unit) at the same stage:

.. list-table::
   :header-rows: 1

   * - unit
     - p5 (ps)
     - p6 (ps)
   * - preprocessor
     - -1,582
     - -1,824
   * - matrix ring
     - -20
     - -692
   * - tree engine
     - -195
     - -190
   * - LLR unit
     - -23
     - -26

The preprocessor's worst path runs from ``young_slot`` through the decode
of the program word's block to a slot, the one-hot column from ``pcol``
(about 900 ps with its fanout buffers), the row read in
``mdet_preproc_rows`` (about 500 ps), the lane's operand select (about
300 ps) and the lane's pre-add of the second factor (about 800 ps), and
arrives at 2,782 ps against 959 ps. The matrix ring's path starts at the
preprocessor's ``out_slot`` and reads the entry through the slot select
and the ``pcol`` lookup of R before the ring's write register, so it
belongs to the preprocessor as well. The unit has 81,288 cells as placed
and the design 155,310.

Cause and fix: the issue cycle holds the whole operand path, from the
block's slot to the lane's pre-add, as the preprocessor's description
lists under open work. Forming the slot and column selects a cycle ahead
of the issue would take most of the first 900 ps out, with the pivot swap
of the cycle before forwarded into them. That was not tried. No clock tree,
routing or sign-off ran on this RTL.
