Run p6: the single-engine preprocessor through placement
========================================================

The flow through detailed placement (``make -f flow/Makefile place
OUT=build/pl NUM_CORES=4``) on commit 8679dcd, the single-engine
preprocessor with its rows behind one-hot read ports, in the frozen outline.
No timing repair ran.

.. code-block:: text

   utilization 49.6 %
   setup wns -1823.7 ps
   setup tns -1977193.1 ps
   setup failing endpoints 4719
   hold wns -5.7 ps
   cells L   152026   97.9 %

.. list-table:: Worst setup path by unit, before repair
   :header-rows: 1

   * - unit
     - p5, two-stage unit (ps)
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
   * - top
     - -435
     - -185
   * - LLR unit
     - -23
     - -26

The preprocessor's worst path is the issue cycle of a lane, 2.78 ns against
0.96 ns:

.. code-block:: text

   105.75  ^ u_preproc.young_slot/QN
   642.94  ^ u_preproc._1986_/Y (INVx8)     slot and column select decoded
   1161.01 v u_preproc_rows._6544_/Y        select fanout, 3 buffer levels
   1491.93 v u_preproc_rows._7250_/Y (OR4)  row read
   1954.67 v u_preproc._5560_/Y (AO21)      operand format
   2782.28 ^ u_preproc.g_lane[2].u_lane.factor_b2[21]/D   pre-add, ripple carry

The block slot and the column of every operand are decoded from the program
word in the issue cycle, fan out to the 512 entries of a lane's rows, and the
read, the operand format and the lane's 22-bit pre-add follow in the same
cycle. The matrix ring's -692 ps starts at ``out_slot``, which selects the
entry of the oldest slot through the rows and the entry formats into the
ring's write data.

The fix that follows from it is to decode the slot and the one-hot column
selects one cycle earlier, from the program word of the next cycle, and to
register the row reads before the operand formats and the pre-add. The
second half makes every lane operation one cycle longer. The cycle model
with that extra cycle (``LANE_READY`` 5, ``CENTRAL_READY`` 6) puts the
linear entry at phase 199, 197 and 194 for periods of 92, 96 and 100, past
the two periods that two slots allow, because each Gram-Schmidt step grows
by two to three cycles. Decoding the selects early keeps the latency but
leaves the read, the format and the ripple-carry pre-add, about 1.3 ns of
this path, in the cycle. Neither change ran in p6. The lane's own multiply
and combine cycles, which missed by about 300 ps in the two-stage unit,
come after this one. The entry needs a registered copy or a registered
slot select.

Run p7: selects decoded a cycle early
-------------------------------------

The same flow (``OUT=build/pl2``) on commit 7491966, with the lanes' slot
and one-hot column selects and the R bus selects registered from the next
program word (the other half of the fix above, which costs no cycle).

.. code-block:: text

   setup wns -1435.1 ps
   setup tns -1627344.3 ps
   setup failing endpoints 4298
   hold wns 5.1 ps

Worst slack into groups of the preprocessor's registers, from OpenSTA on
the placed database with placement parasitics:

.. list-table::
   :header-rows: 1

   * - endpoints
     - p7 (ps)
     - start
   * - ``pcol`` (pivot swap)
     - -1,435
     - ``old_slot``
   * - lane operand registers (issue cycle)
     - -1,313
     - ``rbus_slot``
   * - row entries (writeback)
     - -798
     - a lane's registered write slot
   * - registered issue fields
     - -734
     - a lane's registered write slot
   * - central sum
     - -529
     - a lane result
   * - lane products (multiply cycle)
     - -434
     - a lane operand
   * - lane results (combine cycle)
     - -209
     - a lane product
   * - ``r_row``
     - -114
     - the central column

The issue cycle gained about 500 ps and is no longer the worst. The pivot
now is: the block slot and the column map select the four open norms, three
chained comparisons pick the pivot, and the swap writes ``pcol``. The issue
cycle still holds the R bus or row read, the operand format and the ripple
pre-add. The matrix ring's path from ``out_slot`` through the entry fell to
-1,136 ps. The preprocessor's paths stay more than a nanosecond from the
-50 ps asked of them, and the lane's own cycles alone miss by 209 to 434 ps.
