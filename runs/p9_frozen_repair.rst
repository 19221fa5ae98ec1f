Run p9: the second freeze through setup repair
==============================================

Run p9 continues run p8's placed database (CI's flow run on a clean clone of
abda7c4, the RTL frozen at 1a7b738) with the flow of commit 1b79d8a, whose
stage scripts after placement are those of abda7c4:
``make -f flow/Makefile global_route`` at the pinned 8 threads, started from
the repair stage. Setup repair takes the worst 5% of the failing endpoints
(``REPAIR_TNS``), with RVT and SLVT swaps under the 35% SLVT limit, and the
hold report is at the fast corner with ideal clocks.

.. code-block:: text

   [INFO RSZ-0094] Found 3786 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 189 out of 3786 (5.00%) violating endpoints...
       final | 129 | 6522 | 1751 | 21 | 525 | +0.5% | -154.812 | ... | 1874
   [INFO RSZ-0045] Inserted 1751 buffers, 121 to split loads.
   [INFO RSZ-0051] Resized 6522 instances: 1355 up, 0 up match, 0 down, 5167 VT

   utilization 49.6 %
   setup wns -158.1 ps
   setup tns -124635.4 ps
   setup failing endpoints 1886
   cells L   150855   95.0 %
   cells R     3245    2.0 %
   cells SL    4674    2.9 %

.. list-table:: Worst setup slack after repair, by unit (ps)
   :header-rows: 1

   * - unit
     - p4 (older RTL)
     - p9
     - worst path in p9
   * - preprocessor
     - -702
     - -158
     - a lane's multiply cycle (``factor_b2`` to ``product2``)
   * - tree engine
     - 
     - -153
     - enumerator to ``enum_rank``
   * - top
     - 
     - -139
     - ``preproc_rst_n`` to ``chan_ready``
   * - vector buffer
     - 
     - -47
     - ``sym_valid`` to the input register
   * - rotation, LLR unit, matrix ring
     - 
     - -36 to -16
     - 

After the same repair, run p4 (the RTL before both freezes) was at -702 ps,
so the preprocessor's rework and the second freeze's synthesis leave every
unit within about 160 ps of the clock before the tree is built. Three
paths are left to cut in the RTL or by SLVT: the lane's multiply cycle,
the tree engine's rank loop and ``chan_ready``, whose registered reset copy
must reach the pin through the port gate within the output budget.

.. image:: mdet_p9_repair.png

The layout after repair (``reports/repair_small.png``): preprocessor green,
tree engine yellow, LLR unit cyan, rotation magenta, vector buffer red. The
preprocessor fills the west and the middle under the matrix ring, and the
tree engine the east, as planned.

Hold at the fast corner with ideal clocks had 372 failing endpoints (worst
-12.3 ps), which the repair after the clock tree takes up. The clock tree,
hold repair and global route of this run had not finished when this record
was written.
