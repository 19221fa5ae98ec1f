Run p12: the next base, with the preprocessor's reset copies
============================================================

Run p12 builds main's base in a build folder of its own (``build`` of a
clean clone linked to a cache folder), at the pinned 8 threads. Its RTL
differs from p11's (aff5bef) by the registered reset copy for each part of
the preprocessor (b3e0974), its flow by the scan re-stitch by clock leaf
after the tree, and its functional SDC by the false path for setup from
the core reset synchronizer's release to the three handshake outputs
(83fe40a).

It was made by several make calls, each on a clean clone or on the same
clone brought to a later main, each taking from their digests what the
one before had made:

- ``make -f flow/Makefile global_route`` on 284f764 (01:54 UTC), stopped
  in its placement repair when the SDC changed; the synthesis was kept.
- The same on 83fe40a (03:07): the floorplan came out as before, its
  power grid's digest with it, and the scan swap stopped on a missing
  ``pdn.odb``, which the floorplan's clear had removed while make
  counted it as made (fixed in the flow Makefile, 4660fe3).
- The same again on 83fe40a, from the power grid to global route.
- ``make -f flow/Makefile gds`` on a119920, whose changes after 83fe40a
  touch only the late repair, the swap stage and the clock reports: make
  took every stage up to global route by its digest, made the tree's clock
  reports again, and ran the late repair, which stopped at its last
  legalization with DPL-0036 on one repair buffer (``wire12861``) that the
  legalizer's default search could not place.
- ``make -f flow/Makefile gds`` on a89afd7, whose late repair legalizes
  with the placement stage's search (2,000 sites, 400 rows): from the late
  repair on.

.. image:: p12_global_route.png

p12 at global route, written by ``flow/picture.tcl`` in the global route
stage (``reports/global_route_small.png``): preprocessor green, tree
engine yellow, LLR unit cyan, rotation magenta, vector buffer red, other
units grey, with the matrix ring's macros on the north edge, the vector
buffer's on the south edge and the LLR buffer's on the east edge.

Figures by stage
----------------

From each stage's summary and worst-path-by-unit report, at SS with the
placement or global-route parasitics that the stage uses:

.. list-table::
   :header-rows: 1

   * - stage
     - p12 setup WNS (ps)
     - p12 TNS (ns), failing endpoints
     - p11 setup WNS (ps)
     - p12 worst path
   * - placed, before repair
     - -768.9
     - -592.5, 3,294
     - -718.1
     - a preprocessor lane into ``mid_roff_im``
   * - placement repair
     - -253.2
     - -277.8 (ends), 2,436
     - -158.5
     - a lane's ``factor_b2`` into ``product2``
   * - repair after the tree
     - -320.2
     - -338.6, 2,851
     - -248.3
     - a lane's ``p_im`` into ``mid_roff_im``
   * - global route
     - -364.3
     - -497.6, 3,719
     - -381.3
     - the first stage's ``state[3]`` into ``mid_up_re``

At global route the tree engine's worst path read -325.5 ps, the top's
-248.2 ps (a lane into ``ent_data``), the matrix ring's -162.0 ps and the
LLR unit's -112.0 ps; ``llr_ready`` into the output stage read -19.9 ps.
Global route ended with no overflow (M2 at 45.9% of its resource). Hold at
global route was -19.6 ps on 5 endpoints, before the late repair's hold
step.

The placement repair stopped after 2,500 moves with 3,249 cells resized
and 505 buffers, against p11's 5,300 moves; why it stopped earlier was not
looked into.

The late repair's clock step, in the stopped call and again in the
second: in round 0 it cut two clock nets (75.5 ps and 64.8 ps at SS) and
gave two port registers a buffer of their own
(``u_mat_ring.bank_write[10]`` 28.8 ps late,
``u_preproc.g_lane[1].u_lane.product1[24]`` 57.6 ps late); in round 1
the sinks saw at most 66.1 ps at SS (the SRAM clock pins behind their own
buffers) and every port register lay within 24.3 ps of the mean. The
stopped call's hold repair added 695 buffers (p11's late repair: 1,845),
the first figure of the scan re-stitch on a whole run.

The second late repair ended (about 35 minutes) with these figures on
global-route parasitics, against p11's late repair:

.. list-table::
   :header-rows: 1

   * - figure
     - p12
     - p11
   * - setup WNS at SS
     - -361.8 ps
     - -311.2 ps
   * - setup TNS at SS, failing endpoints
     - -465.2 ns, 3,715
     - -352.9 ns, 3,321
   * - hold WNS (slow and fast corners)
     - +10.0 ps, none failing
     - +8.8 ps, none failing
   * - slew, capacitance and fanout over their limits (margin 10%)
     - none
     - none
   * - hold buffers of the stage
     - 695
     - 1,845
   * - cells L / R / SL
     - 152,870 / 6,863 / 2,571
     - 151,636 / 9,969 / 4,756
   * - utilization
     - 50.2%
     - 50.7%

Worst path by unit after the late repair: the preprocessor -361.8 ps (the
second stage's ``lo_re`` into a lane's ``factor_b2``), the tree engine
-297.6 ps, the top -207.0 ps (``llr_ready`` into ``llr_data[3]``), the
matrix ring -162.0 ps, the LLR unit -112.0 ps, the vector buffer -75.5 ps
(``sym_valid``), the LLR output stage -38.8 ps (``llr_ready``) and the
rotation's clock gate -14.8 ps. In p11 the swap stage after routing took
every unit but the preprocessor's reset copy and ``llr_ready`` to or
above zero from misses of this size; whether it does so here is open.

The clock reports of the late repair's database (``flow/clock_report.tcl``
at each corner, global-route parasitics): no clock pin over 60 ps at TT
(worst 44.6 ps) or FF (41.0 ps), 12 SRAM clock pins at up to 66.1 ps at
SS; the 304 port registers of ``clk`` within 17.7 ps of their mean at TT
and FF and 24.3 ps at SS, against the specification's 50.9 ps (p11's late
repair: 23 pins over 60 ps at TT, worst 127.3 ps; port registers up to
62.8 ps from the mean at TT and 82.7 ps at SS).

The ``llr_ready`` path has grown: the late repair put a second hold
buffer in front of the port buffer (the pin, ``hold13432``,
``hold11082``, then the port buffer ``input806``, read from the database
by the small OpenROAD script of trial e13t), so every load of the input
now waits for two RVT buffers before the port buffer, where p11 had one
(``runs/q1_llr_ready_path.rst``). The hold repair puts its buffers where
all loads share them; why the input needs them here was not read.

How the run ended
-----------------

The detailed route began at about 06:20 UTC; its first iteration ended
with 42,061 violations, at about 47 GB of memory with some swap. The make
call was stopped by hand at 09:17 UTC, in the route's second iteration, to
free the machine for a CI run on main. The machine was replaced before the
route could restart, and with it every database of p12, so p12 has no
routed figure. Run p13 builds main again from the start, at 12 threads
(``runs/p13_base.rst``).
