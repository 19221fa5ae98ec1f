Integration notes
=================

The modem has two ``mdet`` instances, one per 100 MHz carrier. Each is one
flat hard block with its own clock trees and power grid. These notes list what
the chip top must provide and what it can rely on.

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

In scan shift both clocks run at 10 ns. The block's port budgets count from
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

``llr_ready`` is not registered at the pin. It arrives 660 ps into the cycle
and drives the hold enables of the output register and the skid entry, which
sit with the ``llr_`` pins at the middle of the east edge. The decoder sits
beyond the shared memory and must be reached through repeaters only, with no
logic on the ready path.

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
Chains 0 to 7 are on ``clk`` and chain 8 on ``ring_clk``. The ASAP7 scan flop has only an inverted output,
so a chain may invert the pattern between flops; the chain description from
the flow gives the polarity of every cell.

Power
-----

The block has one supply pair (``VDD``, ``VSS``) on a top mesh of M8 and M9.
The static drop limit of 3% per rail is the block's own share. In a
hierarchy the drops of the levels add, so the chip grid must hold its own
share separately. The macros draw 1.5 mW (each 256x128), 1.0 mW (each 64x256)
and 0.6 mW (each 128x64) in the static analysis.
