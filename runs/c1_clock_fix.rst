Trial c1: the clock tree on p11's global routes
===============================================

Run p11 left two clock misses on its global routes
(``late_repair_clock_typical.txt`` and ``_slow.txt``): 23 clock pins over
the specification's 60 ps at TT (82 at SS), all on the matrix ring's gated
branch, and ``ring_full`` 82.7 ps after the port registers' mean at SS,
against the specification's 50.9 ps. Trial c1 ran the late repair stage of
commit 2339de4 on a copy of p11's ``global_route.odb``, at 2 threads with
the SS and FF corners loaded, as ``c1_late_repair``.

Cause
-----

All four clock nets with more than one sink over 60 ps at SS were leaves
that the tree stage's split had made, each a BUFx4 behind another BUFx4
that drives nothing else. The split's second round found them still over
its 45 ps target and gave each group one more buffer in series, because a
group within 20 sinks and 50 um is not cut further.

The worst of them, ``clkleaf_net_6510087``, holds 14 flops east of the
first ring SRAM (x 148 to 153 um) and six just west of it (x 106 to 110 um,
``entry_written`` and five ``bank_write`` bits). Its route to the west
flops runs about 130 um around the macro on M5 and M6, with 23.6 fF of
wire. The placement estimate draws a straight 40 um wire, which gave 74 ps
at SS after the tree. The other three are a BUFx4 driving 20 or 10 flops:
the ``tree_entry`` leaf (13.7 fF of wire, 56.4 ps at TT and 80.5 ps at SS)
and two more ring leaves, one of which also reaches across the macro
(86.3 ps at SS). The twelve SRAM clock
pins (25 fF each) behind their own BUFx4 read 64.6 to 65.8 ps at SS, under
60 ps at TT.

``ring_full`` is the one port register on the matrix ring's branch. That
branch's mean arrival at SS is 562.2 ps on global routes against 516 to
533 ps for the others, and the buffer above the register's leaf
(``clkbuf_leaf_34_mat_ring_clk``) is fed over 100 um of wire with 128 ps
of slew at its input:

.. code-block:: text

   buffer                         input (ps)  output (ps)  um to ring_full
   clkleaf_310025                    546.2       592.0          9.1
   clkbuf_leaf_34_mat_ring_clk       492.9       545.0         23.1
   clkbuf_2_2__f_mat_ring_clk        420.7       452.8         87.4

No leaf of the same clock gate within 90 um of it has a mean arrival
before 550 ps.
The next register out, ``u_core_reset.u_second`` (35.2 ps late at SS on
global routes, 46.3 ps on p11's extracted routes), sits on a leaf of the
ungated register tree whose input arrives at 497.6 ps with 78 ps of slew,
behind two repair buffers 97 and 148 um away.

On p11's extracted routes at SS (``final.odb`` with ``final.spef``, SS
alone loaded) ``llr_data[2]$_DFFE_PP_`` arrives at 482.1 ps late and 422.7
ps early, 3.4 ps after the port registers' mean midway between the two. Its
setup path from ``llr_ready`` missed by 26.6 ps in that session: the input
delay counts from a preprocessor register at 486.3 ps, late, and the two
clock paths share only the root buffer, so the 5% derate accounts for about
50 of the 64 ps between them. The p11 record's -46.6 ps came from a session
whose reference arrived at 506.3 ps; which corners it loaded was not
checked. This is a budget and derate question, not a skew miss, and c1
does not change it.

Fix
---

The late repair stage now measures the tree on its own global routes
before it repairs slew and hold, in up to three rounds. A clock net whose
sinks exceed ``LATE_CLOCK_SLEW`` (60 ps at SS) is cut in two where the
larger half is smallest, and the far half gets a BUFx4 fed from the net
above the leaf's driver. A port register more than ``LATE_PORT_SKEW``
(25 ps) from the mean gets a BUFx4 of its own, fed from the lowest net of
its branch whose buffer input arrives no later than the mean. Each round is
legalized with every older cell locked and routed again incrementally.

.. code-block:: text

   c1_late_repair: clock round 0: sink slew up to 153.5 ps, port registers up to 82.7 ps from their mean of 511.2 ps; 4 nets to split, 2 port registers to move, 12 nets over the target left with one sink
   c1_late_repair: u_core_reset.u_second 546.5 ps, 35.2 ps late, onto clkport_015188 from net10018 beside clkbuf_leaf_14_clk_regs
   c1_late_repair: ring_full$_SDFF_PN0_ 593.9 ps, 82.7 ps late, onto clkport_115189 from clknet_2_2__leaf_mat_ring_clk beside clkbuf_leaf_34_mat_ring_clk
   c1_late_repair: clkleaf_net_6510087 153.5 ps at SS, 6 of 20 sinks onto clklate_net_015190
   c1_late_repair: clkleaf_net_6610088 80.5 ps at SS, 10 of 20 sinks onto clklate_net_115191
   c1_late_repair: clkleaf_net_7110093 74.5 ps at SS, 5 of 20 sinks onto clklate_net_215192
   c1_late_repair: clkleaf_net_7310095 86.3 ps at SS, 3 of 10 sinks onto clklate_net_315193
   c1_late_repair: 6 cells added, 163668 locked
   c1_late_repair: clock round 1: sink slew up to 65.8 ps, port registers up to 28.2 ps from their mean of 510.9 ps; 0 nets to split, 1 port registers to move, 12 nets over the target left with one sink

The six flops west of the macro now have a BUFx4 of their own, so no clock
wire crosses the macro. Every net with more than one sink is at 60 ps or
less at SS, and the twelve SRAM pins are left as they were.

Rounds 1 and 2 then moved the buffer of ``u_core_reset.u_second`` up its
branch, beside the repair buffers 148 and then 97 um away. Its clock pin
saw 141.1 ps of slew after the first of these moves, and it ended 44.7 ps
from the mean in round 3, later than after round 0. The run was stopped
there, before the slew and hold repairs. Commit 38a1b85 stops the climb at
buffers more than ``CTS_CLUSTER_DIAMETER`` (50 um) from the register. With
it, round 1 finds nothing within reach for ``u_core_reset.u_second`` and
nothing to split, so the step ends with the state measured at the start of
round 1 above. That is read from the log and was not run again: a release
run on this machine left no memory free for the next hour and more, and
the trial was not restarted within its waiting time.

Results
-------

.. list-table:: Trial c1 against p11, global-route parasitics
   :header-rows: 1

   * - figure
     - p11 late repair
     - c1 after the clock step (round 0)
   * - clock pins over 60 ps at TT
     - 23 of 14,825, worst 127.3 ps (``u_mat_ring.bank_write[849]``)
     - not measured
   * - clock pins over 60 ps at SS
     - 82, worst 153.5 ps
     - 12 SRAM clock pins, worst 65.8 ps
   * - port registers from their mean, SS
     - 82.7 ps; latest ``ring_full`` (+82.7), earliest ``chan_word[43]`` (-22.8)
     - 28.2 ps; latest ``u_core_reset.u_second`` (+28.2), earliest not printed
   * - port registers from their mean, TT
     - 62.8 ps; latest ``ring_full`` (+62.8), earliest ``chan_word[43]`` (-19.5)
     - not measured
   * - port registers from their mean, FF
     - not measured
     - not measured
   * - setup WNS at SS
     - -311.2 ps
     - not measured
   * - hold WNS at FF
     - +8.8 ps
     - not measured
   * - cells added by the clock step
     - none
     - 6 BUFx4 (4 leaf, 2 port register)

Trial c2: the whole stage
-------------------------

Trial c2 ran ``flow/late_repair.tcl`` of 38a1b85 as a whole stage on the
same global-route database of p11, with 2 threads, beside the release
sign-off run r5 and two other trials (about 1 h 20 min, much of it in
swap):

.. code-block:: text

   CORNERS="slow fast" REPAIR_INPUT=global_route REPAIR_OUTPUT=late_repair_c2 \
     make -f flow/Makefile openroad-script SCRIPT=flow/late_repair.tcl \
     LOG_NAME=late_repair_c2 OUT=build/mdet NUM_CORES=2 CORNERS="slow fast"
   make -f flow/Makefile build/mdet/reports/late_repair_c2_clock.done OUT=build/mdet NUM_CORES=2

The clock step did what it did in c1 (4 leaf buffers and 2 port register
buffers in round 0, nothing left to do in round 1), and the slew, load and
hold repairs that follow it ran as in p11: 1,811 hold buffers and 2,659
cells in all (p11: 1,845 and 2,693). The figures are those of the stage's summary
and of ``flow/clock_report.tcl`` at each corner, on global-route
parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - p11's late repair
     - c2
   * - clock pins over 60 ps at TT (the specification's corner)
     - 23, worst 127.3 ps (matrix ring leaf)
     - none, worst 44.3 ps
   * - clock pins over 60 ps at SS
     - 82, worst 153.5 ps
     - 12 SRAM clock pins, worst 65.8 ps
   * - clock pins over 60 ps at FF
     - not measured
     - none, worst 35.2 ps
   * - port registers from their mean, SS
     - 82.7 ps (``ring_full``)
     - 28.2 ps (``u_core_reset.u_second``)
   * - port registers from their mean, TT
     - 62.8 ps (``ring_full``)
     - 23.9 ps (``u_core_reset.u_second``)
   * - port registers from their mean, FF
     - not measured
     - 21.7 ps (``u_core_reset.u_second``)
   * - setup WNS at SS
     - -311.2 ps (``preproc_rst_n`` to the second stage)
     - -317.0 ps (a preprocessor lane to ``out_roff_im[176]``)
   * - setup TNS at SS
     - -352,912.9 ps, 3,321 endpoints
     - -342,790.1 ps, 3,304 endpoints
   * - hold WNS (slow and fast corners loaded)
     - +8.8 ps, none failing
     - +8.8 ps, none failing
   * - cells L / R / SL
     - 151,636 / 9,969 / 4,756
     - 151,643 / 9,934 / 4,756

Every unit's worst path but the preprocessor's is as in p11 to 0.1 ps. The
preprocessor's worst path moved from the reset copy (-311.2 ps) to a lane
product (-317.0 ps); that path is in the unit's data path and was not read
further, and p11's routed base and the vector of reset copies on main
(b3e0974) change both. So the step is taken into the flow: its cost in
setup at global route is 5.8 ps of WNS on another path, with less TNS, and
it takes the clock slew at TT and the port register spread at every corner
within the specification on global routes. Whether they stay within it
after detailed routing is seen only on a routed base.

Not checked
-----------

- After c2, nothing at global route.
- Anything after detailed routing. On p11's extracted routes at SS the port
  registers' spread was 79.5 ps (``ring_full``) and 46.3 ps
  (``u_core_reset.u_second``), so the 25 ps target leaves about 20 ps for
  the routes; whether ``u_core_reset.u_second`` at 28.2 ps stays under
  50.9 ps after routing is open.
- The setup cost of the moves path by path. ``ring_full`` now lies within
  28.2 ps of the mean, so it is clocked 55 to 111 ps earlier (its new
  arrival was not printed); c2 shows no unit's worst path changed by it,
  but the paths that end at ``ring_full`` were not read.
- The removal of a buffer left without loads after a move: no move in c1
  left one.
- The branch itself: the matrix ring's branch stays 30 to 45 ps later than
  the others on global routes, which the step does not balance.
