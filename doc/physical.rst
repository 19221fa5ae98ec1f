Physical plan
=============

``mdet`` is closed as one flat block in ASAP7 with ten SRAM macros. Data
enters on the west edge, crosses the die in a middle band between two rows of
macros and leaves on the east edge, so the floorplan follows that flow.

Timing budget
-------------

One stage at SS (0.63 V, 100 C) has the period of 1,017 ps less 30 ps of
setup uncertainty, about 50 ps of derate (5% on cells and nets) and about
100 ps of LVT scan-flop overhead (clock to output and setup), which leaves
about 830 ps of logic. An RVT NAND2 takes about 43 ps there and a full adder
about 80 ps, so a stage holds about 18 RVT gate levels, or a 16-bit adder
with a little logic around it. A 12 x 14 multiplier takes two stages.

LVT is the main flavour (flops, clock tree, taps). RVT recovers leakage off
the critical paths, and SLVT serves the tree loop and other critical paths,
within 35% of the cells.

Input ports drive at most one gate before their flop, and outputs leave a
flop through at most one buffer. The exception is ``llr_ready``, which arrives
660 ps into the cycle and drives the hold enables of the output register and
the skid entry (about 100 loads through two buffer levels, about 270 ps of the
327 ps left after the 30 ps of uncertainty).

Floorplan
---------

The die is a 1.5:1 rectangle at 46% utilization of standard cells and macros.
The macros take 12,404 um2:

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - area (um2)
     - unit
   * - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
     - 5,618
     - vector buffer
   * - ``fakeram7_64x256``
     - 4
     - 33.25 x 46.8
     - 6,224
     - matrix ring
   * - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.6
     - 562
     - LLR buffer

The core area is (cell area + 12,404 um2) / 0.46, and the outline is fixed
from the synthesized cell area at RTL freeze. With the plan's 9,000 um2 of
cells the core would be about 46,500 um2, or 264 x 176 um. The design as
synthesized has about 18,900 um2 of cells, so the die came out at
328.32 x 218.16 um in run p2 (see runs/). The outline is not frozen yet.

All macro pins lie on M4 along one vertical edge (in R0 the read data at the
bottom, then write data, address and clock at the top), so every macro is R0
or MY with its pin edge facing a logic channel. The vector buffer's four
macros stand on the south edge as two facing pairs, and the matrix ring's
four hang from the north edge as two facing pairs, with their read data next
to the middle band. The LLR buffer's two macros sit on the east edge on either
side of the ``llr_`` pins, with the LLR unit and the output stage between
them. The tree engine takes the south-east quarter at a lower placement
density, because its merge and reselection wire every candidate to every
survivor.

The matrix ring's entry layout follows the units below it (section Matrix
entry of the mdet specification). The west pair holds the weights and the
block's modes, which the rotation and the dispatcher load, and the east pair
holds R, lambda and perm for the tree engine. In the placement picture of
run p3 the rotation sits under the west pair, and the tree engine spreads
east and south from the east pair's channel.

Channel widths
~~~~~~~~~~~~~~

Macro pins leave horizontally on M4 and turn onto the vertical layers (M3, M5
and M7) to run along the channel to the middle band. These give 27.8, 20.8 and
15.6 tracks per um. Half of a pair's signal wires run in the channel, at half
use of those tracks, and the other half cross the macros on M5 to M7. The
channel also holds five hold buffers (0.0875 um2 each, at 50% density) for
every SRAM input. No channel is narrower than 14 um plus the 1.08 um halos,
because shorter rows get no taps. The floorplan script computes the widths
from the macros' LEF pins:

.. list-table::
   :header-rows: 1

   * - channel
     - signal pins
     - inputs
     - width (um)
   * - between a facing pair of 256x128 macros
     - 2 x 267
     - 2 x 139
     - 16.11
   * - between a facing pair of 64x256 macros
     - 2 x 521
     - 2 x 265
     - 25.93

Power grid
----------

Rails run on M1 and M2. A mesh of straps on M5 and M6 feeds them and crosses
the macros' M4 supply pins, and a top mesh on M8 and M9 carries the block's
supply pins. Signals use M2 to M7 only. The static drop limit is 3% per rail
(21 mV at the typical 0.7 V).

Clocks
------

``clk`` enters at the middle of the north edge. The tree builder clusters the
registers of each clock gate's branch and balances the branches, and its top
level feeds the ten unit clock gates and the few ungated top-level flops.
Buffers are LVT (BUFx4, BUFx8 and BUFx12), and clock wires are estimated on
M5 at the kit's resistance there, not at the platform's 51 ohm/um default.

The tree builder would put the SRAM clock pins on a macro tree of their own,
clocked well ahead of the registers. We take the twelve SRAM clock pins off
their nets before the tree is built, and afterwards give each a BUFx8 of its
own, fed from the net above the leaf buffer nearest to it. The script climbs
the tree to the level whose arrival, plus about 50 ps for the new buffer,
comes closest to 40 ps ahead of that leaf. Clocking an SRAM slightly before
the registers that feed it saves hold buffers on its 1,896 inputs, which
need 50 ps of hold at every corner, and costs those input paths the same
40 ps of setup. Hung straight on a leaf, an SRAM's pin load made it up to
80 ps later than its registers.

``ring_clk`` enters in the north-west and has a small tree of its own.

After the tree the SDC is read again with propagated clocks, so the port
budgets count from the tree's mean arrival at the port registers. Hold is
repaired in one OpenROAD run with the SS and FF corners loaded, with 5 ps of
hold margin on top of the SDC's 8 ps of uncertainty. Setup repair after the
tree is off until the RTL comes nearer the period (``POST_CTS_TNS``). In that
run
``scan_en`` and ``test_mode`` are left free, so the links of the scan chains
are timed too and get their hold buffers for shift.

Routing and fill
----------------

Every row is filled before routing, with DECAP cells where they fit and
FILLER cells elsewhere, in the flavour that matches each neighbour's implant.
Global routing derates M2 by half, M3 by 40%, M4 and M5 by 30% and M6 and
M7 by 20%, because the lower layers carry the cell pins and the M1/M2 rails.
Detailed routing uses M2 to M7 only. ASAP7 has no antenna rules in its
technology LEF, so there is nothing to repair. The GDS is streamed by
KLayout from the routed DEF with the kit's layer map and cell layouts. The
SRAM macros have no layout in the kit and stay empty cells in the GDS.

Cell estimate
-------------

The plan's estimate against the synthesized counts of the frozen RTL
(fb07a7d, synthesis buffers included) and the placed counts of run p3:

.. list-table::
   :header-rows: 1

   * - unit
     - plan (K = 5)
     - placed, p3
     - synthesized, frozen
   * - vector buffer
     - 2,000
     - 4,049
     - 3,729
   * - preprocessor
     - 18,000
     - 97,182
     - 83,989
   * - matrix ring
     - 1,000
     - 2,504
     - 2,178
   * - dispatcher
     - 800
     - 222
     - 226
   * - rotation
     - 7,000
     - 10,029
     - 11,505
   * - tree engine
     - 19,000
     - 39,951
     - 40,528
   * - LLR unit
     - 4,000
     - 15,963
     - 16,467
   * - LLR buffer and output
     - 1,500
     - 1,098
     - 1,248
   * - ring and registers
     - 1,500
     - 880
     - 972
   * - clock tree, hold and scan repair
     - 3,000 to 10,000
     - not built
     - 5,261 in run p4 (trees and hold buffers)
   * - total
     - 54,800 to 61,800
     - 172,076
     - 160,878

The sign-off size check counts 148,224 logic cells in the frozen netlist,
buffers and ties aside, against its limit of 150,000 (1.5 times the 100,000
of the locked limits). The design stays about three times the plan's 50,000
cells. The preprocessor's lanes and state muxing and the tree engine's
candidate wiring are the bulk; the plan's single time-shared preprocessor
engine of about eight multipliers was not built.

Hold repair after the tree added 4,212 buffers in run p4, at 2,035 failing
endpoints. K was to be set after the first placement to the value from 4 to
6 whose placed count comes nearest 50,000; every K is far above it, so K = 4
(runs/k_choice.rst). Gates that ABC builds lose their unit, so the per-unit
gate counts are assigned by their neighbours; the flop counts are exact.
