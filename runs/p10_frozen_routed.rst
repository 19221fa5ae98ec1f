Run p10: the frozen RTL routed
==============================

Run p10 continues run p9's global-route database in the same folder with
the flow of commit 4036cc6, whose only change after p9 is hold repair in
the late repair stage (below): ``make -f flow/Makefile gds`` at the pinned
8 threads, one call, which ran the late repair, detailed route, final and
GDS stages. The RTL is the one frozen at 1a7b738; synthesis, placement,
the tree and global route are runs p8 and p9 (CI's clean clone of
abda7c4), whose digests make left as they were.

While the late repair stage ran, a second make call on the same folder was
started by mistake (a ``make -p`` meant to print variables ran the default
target). It ran the late repair stage a second time and had begun the
detailed route when it was stopped. Its ``late_repair.odb`` had the same
MD5 sum as the first one, which the route stage's digest had taken at its
start, so the route read the same database; the stage's reports are those
of the second, identical run, and its log and the route's log were
overwritten (the figures below come from make's own output).

Late repair: hold on global routes
----------------------------------

Run p9 read 28 hold misses at SS at global route (worst -39.7 ps) that the
repair after the tree, on placement parasitics, had not seen. The late
repair stage now loads both corners, frees the test pins as the repair
after the tree does, and repairs hold after the slew repair:

.. code-block:: text

   [INFO RSZ-0034] Found 478 slew violations.
   [INFO RSZ-0038] Inserted 828 buffers in 455 nets.
   [INFO RSZ-0046] Found 761 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 852 hold buffers.
   late_repair: 1680 cells added, 165400 locked

   utilization 50.9 %
   setup wns -313.2 ps
   hold wns 4.0 ps
   hold failing endpoints 0

Thirty-six pins stayed over the 320 ps slew limit after this stage, all on
the scan-enable net of the vector buffer's input register (up to 394 ps).
``repair_design`` runs while ``scan_en`` is held at 0 by case analysis, and
it leaves constant nets alone; the test pins are freed only for the hold
step. The clock report on global routes (``late_repair_clock_typical.txt``)
found 10 of 14,843 clock pins over 60 ps at TT, all on one leaf behind the
matrix ring's clock gate (five ``bank_write`` flops at 154 ps, five at
71 ps).

Detailed route
--------------

Detailed routing on M2 to M7 took 3 hours 9 minutes on 8 threads and peaked
at 47.8 GB, so it ran partly in swap. The violations went 42,250, 6,326,
4,447, 102, 3 and 0 over six iterations. It left 1,161,667 um of wire
(M2 241,603, M3 366,864, M4 268,428, M5 130,109, M6 127,388, M7 27,273 um)
and 1,788,246 vias.

Final stage
-----------

The final stage extracts with the kit's rules and reads the SPEF for each
corner (slow and fast loaded together):

.. code-block:: text

   utilization 50.9 %
   setup wns -302.8 ps
   setup tns -273548.2 ps
   setup failing endpoints 3072
   hold wns -13.5 ps
   hold failing endpoints 60
   ports without a buffer 0
   cells L   152730   91.3 %
   cells R     9748    5.8 %
   cells SL    4734    2.8 %

.. list-table:: Worst setup slack at SS by unit after routing (ps)
   :header-rows: 1

   * - unit
     - p9 after repair (placement)
     - p10 routed
     - worst path in p10
   * - preprocessor
     - -158
     - -302.8
     - ``u_second.wb_col`` to a lane's ``product_base`` (R writeback select)
   * - top
     - -139
     - -260.7
     - ``preproc_rst_n`` (registered reset copy) to ``chan_ready``
   * - tree engine
     - -153
     - -180.9
     - enumerator ``e`` to ``enum_metric``
   * - vector buffer
     - -47
     - -143.9
     - ``sym_valid`` to the input register
   * - LLR unit
     - 
     - -80.5
     - ``srv_estimate`` to the linear slot's ``magnitude``
   * - matrix ring
     - 
     - -60.1
     - ``offered`` to ``bank_write``
   * - rotation
     - 
     - -16.8
     - ``busy`` to ``weight``

Setup is 20 ps better than at global route (-323 ps in p9, -313 ps after
the late repair). The 266 slew
violators of the extracted layout (``final_electrical.txt``) are mostly
data pins in the preprocessor and the vector buffer's scan enable; 60 hold
endpoints miss by up to 13.5 ps once the routes are extracted.

Whole sign-off run
------------------

``signoff run signoff/mdet.toml --record -j 6`` from commit 3ccc702 on
run p10's final database and GDS took 85 minutes (``make credit`` shared
the machine for its first 35). Its verdict lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 108 s
   PASS  design       14 of 14 items passed, 139 s
   PASS  structure    7 of 7 items passed, 148 s
   PASS  bench        14 of 14 items passed, 170 s
   PASS  coverage     3 of 3 items passed, 334 s
   PASS  equiv        6 of 6 items passed, 377 s
   PASS  placement    4 of 4 items passed, 831 s
   PASS  gatesim      20 of 20 items passed, 935 s
   PASS  lvs          7 of 7 items passed, 1063 s
   PASS  crossings    8 of 8 items passed, 1427 s
   FAIL  power        4 of 5 items passed, 1586 s
   FAIL  electrical   7 of 14 items passed, 2262 s
   PASS  parasitics   3 of 3 items passed, 2267 s
   OPEN  slack        33 of 39 items passed, 2271 s
   PASS  corners      11 of 11 items passed, 2273 s
   OPEN  rtl          5 of 6 items passed, 2294 s
   PASS  grid         7 of 7 items passed, 2329 s
   PASS  mutants      2 of 2 items passed, 3015 s
   FAIL  ir           2 of 3 items passed, 3879 s
   PASS  macros       15 of 15 items passed, 3915 s
   PASS  exceptions   3 of 3 items passed, 4286 s
   PASS  constrained  19 of 19 items passed, 4286 s
   OPEN  clocks       11 of 16 items passed, 4286 s
   PASS  sdc          21 of 21 items passed, 4287 s
   PASS  drc          3 of 3 items passed, 4410 s
   PASS  routing      5 of 5 items passed, 5092 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL mdet (not signed off): 22 passed; failed: power, ir, electrical, re

Power, IR drop, the port-buffer item and the record failed only because
their pending rows from run p4 no longer had anything under them; those
rows are removed. The failures that stay are listed in ``signoff/pending``
with this run's figures: setup at SS (-302.8 ps) and TT (-46.9 ps),
``chan_ready`` from the reset copy (-228.6 ps at SS), hold at FF (-13.5 ps,
52 scan links, the same in ``shift``), slew (185 pins over at SS, 64 at
TT, 141 at FF), port-register skew (57.6 ps at SS against 50.9 ps, the
vector buffer's input registers), clock slew (132.3 ps at TT on the one
gated leaf of the matrix ring named above) and the RTL check (773 of
15,989 registers differ). The run wrote its figures to ``runs/signoff.csv``
(``--record``), its first figures: 8 cycles per vector, latency
41, 161,570 synthesized cells, 21,776 um2 of cells, 1,161,700 um of wire,
64.2 mW, setup -0.30278 ns and hold -0.013514 ns.

What the run shows
------------------

- The frozen RTL routes clean on M2 to M7 in the frozen outline, with no
  overflow at global route and no violation after detailed route.
- Setup after routing (-303 ps) is far better than run p4's -877 ps on the
  older RTL, but the preprocessor's R writeback select, the registered reset
  copy that drives ``chan_ready`` and the tree's rank loop each still need
  an RTL cut.
- The late repair stage misses two classes it should take: nets under case
  analysis (the scan enable) and clock leaves (one leaf of the matrix ring's
  gated branch). Both need the stage to free the test pins before
  ``repair_design`` and a clock-leaf split; neither is in this run.

The layout picture ``runs/mdet_routed.png`` is this run's final database;
excerpts of the worst setup and hold paths at sign-off are in
``runs/p10_worst_paths.rst``.
