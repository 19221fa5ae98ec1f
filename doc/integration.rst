Integration notes
=================

The modem has two ``mdet`` instances, one per 100 MHz carrier. Each is one
flat hard block with its own clock trees and power grid. These notes list what
the chip top must provide and what it can rely on.

Revisions
---------

Three revisions ship, because both ECOs wait on the neighbours' approval.
They share the outline, the pins, the macros, the clock trees and the power
grid, so one floorplan slot serves all three, and each has its own views.

.. list-table::
   :header-rows: 1

   * - revision
     - change
     - built from
   * - ``mdet``
     - base
     - the repository's RTL, by ``flow/Makefile``
   * - ``mdet_credit``
     - ECO 1: ``llr_ready`` returns credits, a counter of 8 gates
       ``llr_valid``
     - ``mdet``'s routed database, by ``eco/credit.tcl`` (RTL in
       ``eco/credit.patch``)
   * - ``mdet_tiebreak``
     - ECO 1 and ECO 2: on equal metrics the tree search takes the lower
       parent first, then the lower symbol
     - ``mdet_credit``'s routed database, by ``eco/tiebreak.tcl`` (RTL in
       ``eco/tiebreak.patch``)

ECO 2 changes only LLR values where candidates tie on metric, not the ports
or the timing budgets, so the chip top sees ``mdet_tiebreak`` exactly as it
sees ``mdet_credit``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - note
   * - ``clk``
     - 1.01725 ns (983.04 MHz, 8x the sample rate)
     - modem PLL
     - enters at the middle of the north edge; the block's tree is rooted near
       the die centre
   * - ``ring_clk``
     - 10 ns
     - register ring
     - asynchronous to ``clk``; small tree of its own in the north-west

``ring_clk`` may stop, also from power-up; the core then runs on the
register values it holds. In scan shift both clocks run at 10 ns. The block's port budgets count from
the mean arrival of ``clk`` at its port registers, so the top must balance
``clk`` at the block pin to its own registers that talk to the block.

Resets
------

Both resets are low active, asserted asynchronously and released inside the
block through its own synchronizers. ``rst_n`` resets the whole core.
``ring_rst_n`` resets the ring node and both halves of the mailbox. Each
reset may fall at any point of a cycle. The handshakes of its ports fall at
once, and they rise only after the fourth edge of the reset's clock after the
pin rises, so the first transfer or ring byte is taken on the fifth edge. The
interface description, section Resets, gives every edge.

The handshake outputs fall with ``rst_n`` through the synchronizer's
asynchronous set, and each is also gated by a registered copy two edges
behind the synchronizer's output, so the synchronizer's clocked release
never reaches a port. Since 83fe40a (after release 1.0) the block's
functional SDC states this as a false path for setup from
``u_core_reset.u_second`` to ``sym_ready``, ``chan_ready`` and
``llr_valid``, with the proof in its comment; hold on those paths stays
checked. Release 1.0's SDC times the path, and its ``llr_valid`` misses
by 18.9 ps at SS on it.
How a timing view written with the new SDC represents that path was not
read.

The two west senders, the channel estimator and the symbol source, share
``rst_n`` with the detector. Blocks pair with estimates by arrival order and
an estimate has no start marker, so both senders must restart together after
a core reset: the estimator at the first beat of an estimate and the symbol
source at the first vector of that estimate's block. An estimator that went
on from its third beat would have its beats taken in the wrong places, and a
symbol source that went on in mid-block would pair every later block with the
wrong matrices.

The LLR link shares ``rst_n`` with the decoder's input. The decoder's input
buffer must be reset by the same signal, so both ends of the link drop their
beats together. This matters for the credit revision of the link (ECO 1),
whose counter returns to 8 credits on ``rst_n``: a decoder that kept its
beats over a reset of the detector would be overrun, and one that lost them
while the detector kept its count would deadlock. The decoder must return no
credit for a beat that it took before the reset.

A core reset alone empties the detector. Vectors, estimates and LLR beats in
flight are lost, the registers return to their reset values, and the ring
keeps working (accesses are refused while the core is in reset). A ring reset
alone leaves the core running.

Streaming ports
---------------

Every port with a delay is registered at the pin, so the budgets below leave
the rest of the cycle to the top.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - budget outside the block (func)
   * - ``sym_*``
     - west, south half
     - 460 ps
   * - ``chan_*``
     - west, north half
     - 410 ps
   * - ``llr_*``
     - east, middle
     - 660 ps
   * - ``ring_*``
     - north
     - 5 ns
   * - ``scan_*``
     - north
     - 5 ns in shift

In the base revision ``llr_ready`` is not registered at the pin. It arrives
660 ps into the cycle and drives the hold enables of the output register and
the skid entry, which sit with the ``llr_`` pins at the middle of the east
edge. In both ECO revisions it enters one flop at the pin instead. Either
way the decoder sits beyond the shared memory and must be reached through
repeaters only, with no logic on the ready path.

Credit link (ECO revisions)
---------------------------

In ``mdet_credit`` and ``mdet_tiebreak`` the pin keeps its name but
``llr_ready`` carries credits. The decoder raises it for one cycle for each
beat slot that it frees, and the detector sends a beat only while it holds a
credit. ``llr_valid`` is then high for exactly one cycle for each beat, and
every such beat is taken: the decoder has no way to stall a beat once it has
given the credit.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - credits after ``rst_n``
     - 8, so the decoder's input buffer must hold 8 beats
   * - credit counted
     - on the edge after the one that samples ``llr_ready`` high
   * - a credit returned with 8 already held
     - dropped
   * - round trip that keeps the full rate
     - 8 beats in flight; the bench's ``credits_late`` run returns each
       credit 62 cycles after its beat and sees every ninth beat wait for
       the credit of the first, 64 cycles after it

How late a decoder may return each credit and still keep the full rate is
given in the interface description, section LLR credits. The counter returns
to 8 on ``rst_n`` alone, which is why the decoder's input must share that reset
(section Resets).

Register ring
-------------

The ring is addressed by hop count, so the two instances need no strap. The
ring has no back-pressure, so the ring controller keeps at most one access
outstanding on the whole ring, until its answer returns or the ring is reset.
A frame sent while another is outstanding can be lost, or cut so that the
node stays out of step, and the controller then resets the ring. The
interface description gives the frame format and these outcomes.

A block's matrices must be stored before its first vector can start, so the
channel estimator should send each estimate ahead of its symbols. The
interface description, section Channel estimate, gives the lead time.

Test
----

``test_mode`` opens every clock gate, bypasses the reset synchronizers and
enables ``scan_out``. ``scan_en`` selects shift, and both resets must be
held high while it is high (interface description, section Scan test).
Chains 0 to 7 are on ``clk`` and chain 8 on ``ring_clk``. ECO 1 puts its six
flops (``credit_return``, ``credits`` and ``has_credit`` of ``u_llr_out``)
into the ``clk`` chain that holds the scan flop nearest to them, just ahead
of it, so that chain is six flops longer in both ECO revisions. ECO 2 adds
no flop. Each revision's chain report
(``build/REVISION/reports/scan_chains.txt``) gives the lengths. The ASAP7
scan flop has only an inverted output,
so a chain may invert the pattern between flops; the chain description from
the flow gives the polarity of every cell.

Power
-----

The block has one supply pair (``VDD``, ``VSS``) on a top mesh of M8 and M9.
The static drop limit of 3% per rail is the block's own share. In a
hierarchy the drops of the levels add, so the chip grid must hold its own
share separately. The macros draw 1.5 mW (each 256x128), 1.0 mW (each 64x256)
and 0.6 mW (each 128x64) in the static analysis.

Views
-----

``make views`` writes the hand-off views of every revision into
``build/views/REVISION/`` once ``make gds`` (or ``make signoff``) has built
the three databases. Each file is named after its revision.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
   * - layout
     - ``.gds``
     - ``flow/stream_gds.py`` (KLayout, the kit's cells)
   * - abstract
     - ``.lef``
     - ``write_abstract_lef``
   * - timing
     - ``_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``write_timing_model``, functional mode
   * - netlist
     - ``.v``
     - the final database
   * - parasitics
     - ``.spef``
     - OpenRCX
   * - constraints
     - ``_func.sdc``, ``_shift.sdc``
     - ``write_sdc``, with the tree built

Each Liberty view is written in an OpenROAD session of its own, since with
several corners loaded the fast view took the slow clock-to-output and hid
hold misses at the top. The clock ports get an ideal drive for the timing
models, because the SDC's driving cell on ``clk`` would otherwise be counted
into every arc. ``set_drive 0`` alone does not remove a driving cell in
OpenSTA, so ``flow/views.tcl`` reads a copy of each mode's SDC whose
``set_driving_cell`` names ``[all_inputs -no_clocks]``, and the written
``_func.sdc`` and ``_shift.sdc`` leave the clock ports' drive to the top.
Probe vw1 on p13's final database at FF showed the change: every arc of
the old view carried about 12 ps of that cell (``chan_ready``
clock-to-output 545.2 against 533.0 ps, the ``clk`` tree's maximum 351.3
against 339.9 ps). The kit's extraction rules have one corner, so one SPEF
serves all three. The SRAM views are typical only, and every figure that
rests on them is an estimate.
