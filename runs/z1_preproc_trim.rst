Run z1: preprocessor trimmed of redundant state
===============================================

The size check had failed on the design before this change by 160 logic
cells over its limit of 150,000 (a count that was not repeated here), and
the two functional ECOs still had to fit. We
removed redundant state from the preprocessor in two commits, 61374b4 and
f19c1b4, with the same program, ports and results. Most of the saving comes
from registers that were kept per slot although only one block at a time can
use them: nu and rho^2 (the young block), mu and the scales (the old block)
and the step's reciprocal (always read before the next capture). The cycle
model now checks those lifetimes, and row 2 of R, for the program that it
writes. Row 2 of R became one register per slot, copied flops went, and
several registers were cut to their proven ranges (doc/preproc.rst, Block
state and Lanes, gives the arguments).

Run z1 is ``make -f flow/Makefile synth OUT=build/sz1 NUM_CORES=4`` at
f19c1b4, followed by its floorplan for the cells by unit. Runs w0 to w3 are
the same synthesis of the unit alone (``DESIGN=mdet_preproc``).

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - cells
     - logic cells
     - flops
   * - w0
     - d265129, unit
     - 84,499
     - 77,500
     - 7,117
   * - w3
     - f19c1b4, unit
     - 80,317
     - 73,729
     - 6,601
   * - z1
     - f19c1b4, whole design
     - 159,016
     - 146,398
     - 14,818

.. code-block:: text

   PASS  size         2 of 2 items passed, 54 s
   cells: 1.464e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned

   unit                    cells    flops        um2
   u_preproc               80554     6736     9189.9
   total                  159016    14828    18507.3

On the same RTL the unit bench passed bit-exact on all four sets (92.10,
92.00, 92.00 and 92.00 cycles per estimate back to back, 152 and 182 cycles
alone, ``+corrupt=17`` failing as it must), and sign-off's design, bench,
coverage and mutant checks passed (lines 100%, branches 99.2%, mutants 28 of
30 and 17 of 20 caught). The whole design before the trim was not
synthesized again in this run. No placement or timing ran, so the claim that
no timing path got longer rests on the RTL: every change removes a select or
a register, and the only logic added is an AND in the decode of the registered R
bus column select and an OR of the row 2 register into the R bus.
