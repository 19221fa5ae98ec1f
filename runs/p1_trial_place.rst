Run p1: first placement of the trial netlist
============================================

Commit af6073d (RTL, K = 4) with the flow of b1466e0. Synthesis, floorplan,
power grid, scan swap, global placement, chain stitching, repair_design and
detailed placement, without timing repair and with timing-driven placement
off. 8 threads, 16 minutes 45 seconds from a clean build folder.

Size
----

.. list-table::
   :header-rows: 1

   * - unit
     - synthesized cells
     - flops
     - placed cells
     - plan (K = 5)
   * - preprocessor
     - 91,173
     - 6,262
     - 91,916
     - 18,000
   * - tree engine
     - 33,482
     - 3,610
     - 34,440
     - 19,000
   * - LLR unit
     - 15,736
     - 1,082
     - 15,519
     - 4,000
   * - rotation
     - 10,991
     - 918
     - 10,509
     - 7,000
   * - vector buffer
     - 4,253
     - 492
     - 4,433
     - 2,000
   * - all others
     - 2,659
     - 398
     - 2,577
     - 4,800
   * - total
     - 158,293
     - 12,762
     - 159,394
     - 54,800

Gates that ABC builds lose their unit, so the per-unit gate counts are
assigned by their neighbours and are estimates; the flop counts are exact.
The die came out at 321.84 x 216.00 um from the synthesized area at 46%,
against the plan's 264 x 176 um. Placement reached 48.1% after 1,101 repair
buffers.

Timing
------

SS corner, ideal clocks, 5% derate, 30 ps setup uncertainty, scan flops in
place:

.. code-block:: text

   setup wns -2576.4 ps
   setup tns -5377236.9 ps
   setup failing endpoints 6196
   hold wns -1.2 ps

.. list-table::
   :header-rows: 1

   * - unit
     - worst slack (ps)
     - path
   * - preprocessor
     - -2,576
     - ``u_second.wb_first`` to ``out_roff_re``
   * - tree engine
     - -1,485
     - ``u_rotate.yt_valid`` (fanout of thousands) to ``loop_dcoef3``
   * - rotation
     - -564
     - ``pair_sum`` to ``yt_re``
   * - LLR unit
     - -515
     - ``slot_lambda`` to ``scaled``
   * - vector buffer
     - -377
     - ``fetch_valid`` to ``head_data``
   * - matrix ring
     - -256
     - preprocessor entry to the SRAM write data
   * - clock gates
     - -460
     - synchronized core reset to the ICG enables

Diagnosis
---------

The worst preprocessor path spends 2.7 ns in a chain of 30 BUFx2 cells that
ABC built for a select with a fanout of thousands, then goes through a
ripple-carry adder and a chain of AND3 cells. The tree path is the fanout of
``yt_valid`` into the enables of wide registers. The rotation and LLR paths
are whole arithmetic steps (add, round and saturate; multiply by lambda) in
one stage. The reset reaches the clock-gate enables through its own tree of
18,000 loads.

Fixes that followed
-------------------

- RTL: the clock-gate enables take a registered copy of the core reset
  (commit b64b17e); the high-fanout enables are registered and replicated,
  and the arithmetic steps are split, unit by unit (next run).
- Flow: remove the synthesis buffers before repair_design, map adders as
  prefix adders, timing-driven placement and repair_timing after detailed
  placement.
- The size is the larger problem: the block is three times the plan, with
  the preprocessor five times its share. Two rounds on the preprocessor took
  it from 142,986 to 71,641 cells in the flow's mapping before the next run.
