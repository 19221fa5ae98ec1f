Runs pf1 to pf3: ties, port buffers, clock tree and hold on the frozen RTL
==========================================================================

These runs took the frozen RTL (fb07a7d with d463f33, as in run p5) through
the physical changes of this round, on flow 6294dda and 1b4e16e and their
follow-ups. Their figures are on placement parasitics (placement, clock tree,
hold repair) or on global routes, never extracted, and no detailed routing
or sign-off ran.

- pf1 ran synthesis through the clock tree with 8 threads, the builder's
  tree without the repairs of ``flow/cts_repair.tcl``. An environment
  command of ours called make without a target, which built the default goal
  at the pinned 8 threads until the new clock report stopped it. Its
  databases served only to study the tree and the hold misses.
- pf2 reused pf1's synthesized netlist and ran the floorplan on with 4
  threads (``make -f flow/Makefile late_repair OUT=build/pf2 NUM_CORES=4``):
  the clock tree with the SRAM buffers moved to their feed, the leaf split
  and the branch balance, then the hold repair, global route and the late
  repair.
- pf3 repeated only the clock tree stage on pf2's placement, by hand from
  the stage script with one thread, to try the SRAM lead and the early
  register step that pf2 showed were needed.

Placement
---------

The placement stage now splits the tie cells and buffers the ports before
it repairs slew and load:

.. code-block:: text

   [INFO RSZ-0042] Inserted 445 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 233 tie TIEHIx1_ASAP7_75t_L instances.
   [INFO RSZ-0027] Inserted 266 BUFx4_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 70 BUFx4_ASAP7_75t_L output buffers.
   place: ports without a buffer:

``buffer_ports`` took the test pins as well, because their case analysis is
lifted while it runs, so ``insert_buffer`` had nothing left to do. Slack at
placement was the same as in run p5 (-1,581 ps, 4,381 failing endpoints), and
setup repair reached -570 ps (4,114 endpoints), against -702 ps in run p4.
The same stage with the ECO padding at zero (scratch run, pf2's
``scan_stitch.odb``) left 112.5 um2 free in the box of the LLR output stage
against 114.2 um2 with it, so at this density the padding keeps free sites
beside the ECO cells rather than adding free area.

Clock tree
----------

The builder splits ``clk`` into a tree for the ten clock gates, which it
treats like macros, and a tree for the 278 ungated registers, and balances
the two by delay buffers at the root (``delaybuf_*``). Below each gate it
builds its own tree, with path depths from 2 (dispatcher, register block,
LLR output stage, LLR buffer: no leaf buffers at all) to 6 (preprocessor).

.. code-block:: text

   [INFO CTS-0098] Clock net "dispatch_clk"
   [INFO CTS-0099]  Sinks 143
   [INFO CTS-0100]  Leaf buffers 0

Three causes showed in pf1 (TT and SS, placement parasitics):

- The branches without leaf buffers hang up to 131 registers from one
  buffer over up to 140 um: the dispatcher's clock pins saw 128 ps of slew
  at TT, ``regs_rst_n`` (alone on a long wire) 110 ps, the matrix ring's
  write registers 77 ps. 61 of 14,163 clock pins were over 60 ps.
- The SRAM clock buffers stood at their macros, so their wires loaded the
  feed nets. The vector buffer's and the LLR buffer's branches, whose feed is
  near the top of a small tree, came out at 583 ps at SS against 443 to
  503 ps for the others.
- The gated branches are balanced only roughly, and a few registers hang
  from the clock gates' own tree (one at 170 ps).

pf2 moved the SRAM buffers next to their feed's driver and added the leaf
split (72 leaf buffers over two rounds) and the branch balance:

.. code-block:: text

   cts: 11 branches, latest mean arrival 520.6 ps
   cts: u_preproc_gate.u_icg/CLK      6098 sinks,  478.0 to  529.3 ps with 2 delay buffers
   cts: delaybuf_15_clk/A              278 sinks,  459.2 to  510.9 ps with 2 delay buffers
   cts: u_tree_gate.u_icg/CLK         4128 sinks,  461.7 to  516.8 ps with 2 delay buffers
   cts: 14 delay buffers added

.. list-table:: Clock pins, placement parasitics (``STAGE_clock_CORNER.txt``)
   :header-rows: 1

   * - figure
     - p4 (sign-off, routed)
     - pf1
     - pf2
   * - clock pins over 60 ps at TT
     - 39, worst 157.3 ps
     - 61 of 14,163, worst 127.9 ps
     - none, worst 49.3 ps
   * - branch mean arrivals at SS
     - (report_clock_skew 246 ps)
     - 443 to 583 ps
     - 502 to 529 ps
   * - port registers, largest distance from their mean, SS
     - 61.5 ps (limit 50.9)
     - 109.2 ps
     - 58.3 ps
   * - the same at TT
     - 
     - 77.1 ps
     - 50.9 ps
   * - SRAM clock arrivals at SS
     - 464 to 647 ps
     - 429 to 578 ps
     - 510 to 608 ps

Two misses were left in pf2. ``preproc_rst_n``, a reset copy at the
``chan_ready`` port and a register of the ungated group, stayed 58 ps ahead
of the port registers' mean at SS. And every SRAM came out later than its
registers, because the branch balance delays a branch's macros with it and
the SRAM buffer with its wire takes more than the 50 ps the feed choice
assumes. pf3 added the early-register step (48 registers delayed, most by
one BUFx4) and the SRAM climb: the matrix ring's macros went from 541 to
608 ps to 491 to 551 ps, 5 to 21 ps ahead of their leaves. The second LLR
buffer macro hangs from its clock gate's own net and could not climb, so it
stays 72 ps behind its leaf. pf3 climbed one level at a time and estimated
the parasitics after each, which took about 20 minutes on one thread. The
committed script measures the buffer's delay once and climbs in one step;
that form has not been run.

.. list-table:: pf3, clock tree stage
   :header-rows: 1

   * - figure
     - pf2
     - pf3
   * - clock pins over 60 ps at TT
     - none, worst 49.3 ps
     - none, worst 49.3 ps
   * - port registers, largest distance from their mean, SS
     - 58.3 ps (``preproc_rst_n``)
     - 47.4 ps (a matrix ring write register)
   * - the same at TT
     - 50.9 ps
     - 34.9 ps
   * - matrix ring branch mean at SS
     - 524.0 ps
     - 551.2 ps

The matrix ring's branch came out 27 ps later in pf3, which we have not
explained yet. Its latest register now sets the port figure.

Hold
----

The hold stage sorts the misses below its 5 ps margin before it repairs
(``post_cts_hold_before.txt``, both corners, test pins free). The skew is
the capture clock's arrival less the launch clock's, at the miss's corner.
pf1's figures come from the same sort run by hand on its tree, with the
skew column left out because that version read it wrongly.

.. list-table::
   :header-rows: 1

   * - endpoint
     - pf1 misses
     - pf1 worst (ps)
     - pf2 misses
     - pf2 worst (ps)
     - pf2 mean skew (ps)
   * - scan chain link (QN to SI)
     - 1,214
     - -129.3
     - 1,542
     - -86.0
     - 67.8
   * - SRAM input
     - 247
     - -95.5
     - 1,139
     - -47.1
     - 61.2
   * - flop D pin
     - 616
     - -73.0
     - 267
     - -35.9
     - 60.7
   * - input port
     - 29
     - -18.0
     - 241
     - -31.9
     - 316.1
   * - ``scan_in`` to a chain's first SI
     - 1
     - -3.4
     - 3
     - -36.7
     - 365.3

Scan chain links are the largest group in both trees, and they fail at a
mean skew of only 68 ps. A link has no logic between QN and SI, so its hold
rests on the clock-to-output delay alone, and the chains, stitched by
location, cross from one leaf buffer to the next about every 20 flops and
from one gated branch to another at the unit edges. The balanced tree of
pf2 cut the worst link from -129 to -86 ps and the D pin misses from 616 to
267, but its delay buffers lengthen the part of each clock path that two
branches do not share, and the 5% derate on it adds misses of a few ps. The
SRAM inputs grew from 247 to 1,139 because pf2's SRAMs came out after their
registers, which the SRAM climb of pf3 addresses. The input ports and the
first SI pins have no launch register, so their skew column shows only the
capture clock's arrival. Each of them now has a port buffer, after which
the repair can insert.

Hold repair then met its margin at both corners with 5,647 buffers
(``RSZ-0032``, 3,192 endpoints with misses), against 4,212 in run p4 on the
older RTL, so this round did not lower the count. The SRAM climb was not
yet in pf2's tree, and its 1,139 SRAM input misses account for much of the
rise.

The cause that remains is the stitching order: a chain ordered by leaf
buffer, so that each link stays under one leaf, would leave only the
crossings between leaves to repair. The scan stitching script is outside
this round's scope.

Global route and late repair
----------------------------

Global route took about a minute with no overflow on any layer (24.3% of
the derated capacity in use, 1,400,804 um of wire). At SS on its parasitics
setup read -672 ps (5,128 endpoints) and hold -20.2 ps (3 endpoints), and
no port was without its buffer.

The first late repair stopped at ``repair_design`` with ``EST-0104``
(inconsistent parasitics state): the script had opened the incremental
route and taken out the fill between the estimate and the repair. The
script now takes the fill out before routing and opens the incremental
route only around the legalization, as the routing stage of the stock
flow does. Before its repair the global routes showed 1,844 slew misses,
worst 355 ps against 320 ps on gates of the preprocessor stage, and no
capacitance or fanout miss; in run p4 the worst was 19.9 ns, on the shared
tie cell.

The second late repair ran through:

.. code-block:: text

   [INFO RSZ-0034] Found 371 slew violations.
   [INFO RSZ-0039] Resized 38 instances.
   [INFO RSZ-0038] Inserted 697 buffers in 356 nets.
   late_repair: 697 cells added, 163903 locked
   max displacement           17.8 u

.. list-table:: Global routes, SS
   :header-rows: 1

   * - figure
     - before late repair
     - after
   * - slew, capacitance and fanout misses
     - 1,844 slew, worst 355 ps
     - none
   * - setup WNS and TNS
     - -672 ps, -1,179 ns
     - -672 ps, -1,150 ns
   * - hold WNS (SS, func)
     - -20.2 ps (3 endpoints)
     - -20.2 ps (8 endpoints)
   * - utilization
     - 50.8%
     - 50.9%

The routes of the changed nets were redone by ``global_route
-end_incremental``, which ran without ``-verbose``, so its overflow was not
printed, and no congestion report file was written. Hold at FF was not read after the late repair, and
the late repair does not repair hold.

Lost databases
--------------

After the late repair we called ``make check-floorplan OUT=build/pf2
NUM_CORES=2``. The thread count is part of every stage's digest, so make
started the floorplan again and, as designed, removed the databases of all
later stages before we stopped it. pf2's databases from placement on are
gone, and its logs up to placement were overwritten. The figures above come
from the reports and logs that each stage wrote at the time. The clock
report on the late repair's global routes, which was running then, did not
finish. Check targets of an output folder must therefore be called with
the thread count it was built with.

What was not checked
--------------------

No detailed routing, extraction or sign-off ran, so every figure here is an
estimate on placement parasitics or global routes. The FF corner was not
read by the clock report, and clock slew and port-register skew were not
measured on global routes. The ECO room was measured as free area in the
groups' boxes only, and no ECO was placed into it.
