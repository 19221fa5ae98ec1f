Run p2: placement after the first timing round
==============================================

Commit f62b3bf (RTL) with the flow of 1e891c0, except the die-width rounding
of that commit (the die here is 328.32 x 218.16 um, a ratio of 1.505). The
synthesis buffers are removed before the floorplan, adders are mapped as
Kogge-Stone prefix adders, and repair_design builds the buffer trees after
global placement. 6 threads.

What changed since p1
---------------------

- Tree engine: ``yt_valid`` no longer reaches the loop registers.
- Rotation: sums kept in carry-save form, one carry-select add at the end.
- LLR unit: the lambda product reduced to sum and carry words.
- Vector buffer: the head register loads whenever it is empty.
- Matrix ring: entries are written from a register.
- Preprocessor: 142,986 to about 75,000 cells in two rounds (shared lanes,
  three-multiplier lanes, narrower writeback), carry-save lanes and
  writeback.
- Top: one registered reset copy per unit; the ports are gated at the top.

Result after detailed placement
-------------------------------

.. code-block:: text

   utilization 49.0 %
   setup wns -1772.4 ps
   setup tns -4653758.9 ps
   setup failing endpoints 5946
   hold wns 7.6 ps
   cells L   165381   98.5 %
   cells R     2403    1.4 %
   cells SL     128    0.1 %

.. list-table::
   :header-rows: 1

   * - unit
     - placed cells
     - flops
     - worst slack (ps)
     - p1 (ps)
   * - preprocessor
     - 99,861
     - 6,318
     - -1,772
     - -2,576
   * - tree engine
     - 33,495
     - 3,875
     - -525
     - -1,485
   * - LLR unit
     - 15,852
     - 1,061
     - -365
     - -515
   * - matrix ring
     - 2,423
     - 742
     - -365
     - -256
   * - vector buffer
     - 4,042
     - 402
     - -275
     - -377
   * - rotation
     - 9,833
     - 992
     - -155
     - -564
   * - total
     - 167,912
     - 13,674
     - -1,772
     - -2,576

The clock-gate enables and the reset paths, which missed by up to 460 ps in
p1, now pass (the worst gate enable has +117 ps). The synthesized netlist has
172,690 cells, over the 150,000 that sign-off's size check allows.

Diagnosis
---------

The preprocessor's worst path starts at a decoded state and selects operands
for all four lanes: about ten repair buffers in a row over long wires, then a
carry chain into ``factor_b2``. The tree engine's worst path is stage 1's two
adders in series (``diag`` to ``enum_metric``), which the next tree change
removes. The LLR, ring and vector buffer paths are high-fanout enables and
selects that repair_timing, which this stage does not run, is expected to
buffer.

Timing repair
-------------

The repair stage (``repair_timing`` on the worst 5% of the failing
endpoints, with RVT and SLVT swaps, 29 minutes) then gave:

.. code-block:: text

   utilization 49.2 %
   setup wns -750.9 ps
   setup tns -2756402.6 ps
   setup failing endpoints 5805
   cells L   160946   95.3 %
   cells R     2118    1.3 %
   cells SL    5751    3.4 %
   hold wns -12.8 ps (fast corner, ideal clocks), 549 endpoints

The 5% covered only preprocessor endpoints, so the other units' figures are
still those before repair. The worst path is now the preprocessor's step
select into the norm register ``mid_norm`` (-751 ps). Every hold miss at the
fast corner is an SRAM input of the matrix ring fed straight from the ring's
write register, which the clock tree's early SRAM clocks and hold repair are
meant to cover.

A new path from a reset copy to ``sym_ready`` (-466 ps) showed that synthesis
had merged the ten equal per-unit reset registers into one flop. They are
kept apart from commit 7de88d2 on.

Next
----

Tree stage 1 as one carry-save sum per sign (commit 0c00d4f, +50 ps at the
unit level), registered copies of the preprocessor's wide selects, and
repair_timing after placement.
