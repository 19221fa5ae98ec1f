Run p9: the second freeze through global route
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
-12.3 ps), which the repair after the clock tree takes up.

The same call then built the clock trees, repaired hold at both corners and
routed globally (filled first), all on placement or global-route
parasitics:

.. code-block:: text

   clock pins at the typical corner: 14843 pins, 0 over 60 ps, worst 53.3 ps
   port registers of clk (SS): 306, mean 538.0 ps, largest distance from the mean 44.1 ps
   port registers of clk (TT): 306, mean 404.4 ps, largest distance from the mean 39.7 ps
   [INFO RSZ-0046] Found 2878 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5371 hold buffers.
   Total          8013307       2001744           24.98%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1460880 um

.. list-table:: After each stage (SS setup, hold at the corner named)
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ns)
     - failing
     - hold WNS (ps)
   * - setup repair
     - -158
     - -125
     - 1,886
     - -12.3 (FF, ideal clocks)
   * - clock tree
     - -223
     - -204
     - 2,712
     - -99.2 (SS)
   * - hold repair
     - -218
     - -199
     - 2,634
     - +2.5 (SS and FF)
   * - global route
     - -323
     - -335
     - 3,587
     - -39.7 (SS, 28 endpoints)

Clock slew and port-register skew are within their limits here (60 ps at TT
and 50.9 ps) on placement parasitics, where run p4 had 157 ps and 61.5 ps
after routing. At the slow corner 32 clock pins of the rotation's branch
reach 74.5 ps. Global routing found no overflow. The worst path at global
route starts at ``preproc_rst_n``, the preprocessor's registered reset copy,
whose fan-out reaches the operand selects of the first stage
(``x_select``) and ``chan_ready``: the next fix is a reset copy for each
region of the unit. The tree engine's rank loop (-217 ps) and
``sym_valid`` into the vector buffer's input register (-205 ps) follow.
Hold repair added 5,371 buffers, about the 5,647 of run pf2. No detailed
routing ran.
