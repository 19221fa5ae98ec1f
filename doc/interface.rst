mdet interface
==============

The detector has three streaming ports on ``clk`` (symbols and channel
estimates on the west edge, LLRs on the east edge) and an 8-bit register ring
on ``ring_clk`` on the north edge. Every streaming port uses valid/ready: a
beat moves on a rising edge of ``clk`` where valid and ready are both high.
Every input with a delay budget is registered at the pin.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 983.04 MHz
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, low active; shared with the channel estimator, the symbol source and the decoder's LLR input
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, low active
   * - ``sym_valid``, ``sym_data``
     - in
     - 1, 128
     - clk
     - one received vector per beat
   * - ``sym_ready``
     - out
     - 1
     - clk
     - vector buffer can take a beat
   * - ``chan_valid``, ``chan_data``
     - in
     - 1, 128
     - clk
     - channel estimate, four beats per block
   * - ``chan_ready``
     - out
     - 1
     - clk
     - channel pin register is empty, or the preprocessor can take its beat
   * - ``llr_valid``, ``llr_data``, ``llr_last``
     - out
     - 1, 48, 1
     - clk
     - eight LLRs per beat; last beat of a vector
   * - ``llr_ready``
     - in
     - 1
     - clk
     - decoder takes the beat
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring_clk
     - ring bytes from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring_clk
     - ring bytes to the next node
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static
     - scan shift enable; test mode (reset bypass, clock gates open)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - clk (0 to 7), ring_clk (8)
     - scan chains; ``scan_out`` is low while ``test_mode`` is low

Symbol beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 28a + 13 : 28a
     - I of antenna a (a = 0 to 3), 14-bit signed
   * - 28a + 27 : 28a + 14
     - Q of antenna a
   * - 112
     - last vector of its block
   * - 127:113
     - ignored

Blocks pair with channel estimates in arrival order. A block normally holds 12
vectors (one resource block of one OFDM symbol), but any length from 1 works.

Channel estimate
~~~~~~~~~~~~~~~~

An estimate is four beats. Beats 0 to 2 carry the 384-bit word of H (beat b is
bits 128b + 127 : 128b). Entry h(r, c), receive antenna r and transmit layer
c, sits at e = 4r + c with I at bits 24e + 11 : 24e and Q at 24e + 23 : 24e + 12,
both Q1.10. Beat 3 is the header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - nu, the noise term rho^2 in channel units, unsigned Q0.16 (at least 16)
   * - 17:16
     - modulation: 0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM
   * - 127:18
     - ignored

The beats of one estimate may be spread over any number of cycles. The
estimate is taken as a whole when its header beat is accepted.

Every beat accepted on ``chan_data`` is held in a pin register and passed to
the preprocessor in the next cycle in which the preprocessor can take it. The
preprocessor cannot take a beat while its one-estimate register is full,
while the matrix ring is full, or in the cycle after it has taken a header
beat. Outside a reset, ``chan_ready`` is low exactly when the pin register
holds a beat and the preprocessor cannot take it, so one more beat is accepted after the preprocessor stops taking them
before ``chan_ready`` falls. For example, while the one-estimate register
holds an estimate that the preprocessor has not started, beat 0 of the next
estimate is still accepted, and ``chan_ready`` is low from the next cycle
until the preprocessor takes that beat.

Take an estimate whose header beat is accepted while the detector holds no
other block, with the first vector of its block already waiting and nothing
else in flight. That vector's first LLR beat leaves at most 178 cycles after
the header beat for a tree block (split 1 to 4) and at most 202 cycles after
it for a linear block (split 0). A channel estimator that runs this far ahead of
the symbols keeps the vectors from waiting for their matrices.

LLR beat
~~~~~~~~

``llr_data`` holds eight 6-bit LLRs, slot j at bits 6j + 5 : 6j, in the order
of the specification's packing section: transmit layer 0 first, bit b0 first.
A positive value favours a 0 bit, and the values run from -31 to +31. A vector
takes 1 (QPSK), 2, 3 or 4 (256-QAM) beats, and LLRs leave in vector order.
``llr_valid``, ``llr_data`` and ``llr_last`` hold while ``llr_valid`` is high
and ``llr_ready`` is low. ``llr_last`` is low whenever ``llr_valid`` is low, apart
from the cycles between the fall of ``rst_n`` and the third edge after it, so
it is known from reset on, while ``llr_data`` is undefined until the first
beat.

Resets
------

Both resets are low active and asserted asynchronously, so each may fall at
any point of a cycle. The table counts rising edges of the reset's own clock
from the change of the pin. A reset ends on the last edge at which the logic
behind the ports still takes its reset values.

.. list-table::
   :header-rows: 1

   * - event
     - core reset (``rst_n``, edges of ``clk``)
     - ring reset (``ring_rst_n``, edges of ``ring_clk``)
   * - handshakes fall
     - ``sym_ready``, ``chan_ready`` and ``llr_valid``, as soon as ``rst_n``
       falls
     - ``ring_out_valid``, as soon as ``ring_rst_n`` falls
   * - logic enters reset
     - every unit and the register file on the third edge after the fall
     - the ring node on the third edge after the fall (the core half of the
       mailbox on the third ``clk`` edge)
   * - reset ends
     - fourth edge after the rise
     - fourth edge after the rise (the core half of the mailbox on the fourth
       ``clk`` edge)
   * - handshakes may rise
     - right after the fourth edge after the rise
     - ``ring_out_valid`` with the first byte of the next answer
   * - first transfer
     - fifth edge after the rise, for a vector and an estimate beat alike
     - first byte of a frame taken on the fifth edge after the rise
   * - ring accesses
     - made on the first and second edge after the fall, refused from the
       third edge after the fall to the fourth after the rise, made from the
       fifth
     - the frame in flight is dropped

No port accepts or offers a transfer while the logic behind it is in reset,
because the handshakes fall before that logic enters reset and rise only
after it has left. Between the fall of ``rst_n`` and the third edge the units
still run, but nothing crosses a port, and whatever they hold is lost.

Blocks pair with estimates by arrival order, and an estimate carries no marker
of its first beat, so the two west senders must start again in step after a
core reset. The channel estimator and the symbol source share ``rst_n`` with
the detector, and both restart together, the estimator at the first beat of
an estimate and the symbol source at the first vector of that estimate's
block. A partly sent estimate or block is lost. For example, if ``rst_n``
falls after two beats of estimate 7 and five vectors of block 5, both can
restart with block 5, from beat 0 of estimate 5 and from vector 0 of block 5.
The decoder's LLR input shares ``rst_n`` in the same way (integration notes,
section Resets).

Ordering and collisions
-----------------------

.. list-table::
   :header-rows: 1

   * - where requests meet
     - outcome
   * - a vector write and a frame's read on one vector-buffer bank
     - the read goes first; the vector moves to a holding register and is written in the next cycle beside the following vector, which always goes to another bank, so ``sym_ready`` never falls for a collision
   * - an entry write and a frame's read on the matrix ring
     - the read goes first and the write waits one cycle
   * - a beat written to and a beat read from the LLR buffer in one cycle
     - both proceed (1R1W macros); when the buffer is empty the beat bypasses it
   * - a ring access while another is open in the mailbox
     - cannot happen: the ring node holds one frame and discards bytes that arrive meanwhile
   * - a ring access while the core is in reset
     - refused (status 2); no register changes
   * - a core reset alone, in mid-traffic
     - ready and valid outputs fall when ``rst_n`` falls, wherever in the cycle; buffers, pipelines and registers return to their reset state; the ring keeps working (section Resets)
   * - a core reset in mid-estimate or mid-block
     - the partial estimate or block is lost, and both west senders start again at the first beat of an estimate and the first vector of its block (section Resets)
   * - a ring reset alone, in mid-access
     - the frame in flight is dropped; a write whose frame it cut short may still be applied, without a reply; a write is applied whole or not at all, so the register holds its old or its new value; an access that was answered before the reset is never made again, however short the reset; the core is not disturbed
   * - back-pressure on ``llr_ready``
     - the beat on the pins holds; the LLR buffer, then the vector buffer, fill; ``sym_ready`` falls only when the vector buffer is full
   * - a ring access around a core reset
     - made (status 1) or refused (status 2) as a whole, on the edges given in section Resets; a write made on the first or second edge after ``rst_n`` falls is then cleared by the reset
   * - a counted event in the cycle of a low-byte counter read
     - the read returns the count before the event, and the latched high byte matches it
   * - a full matrix ring
     - the preprocessor stops taking beats, and ``chan_ready`` falls after one more beat has been accepted into the pin register (section Channel estimate); vectors are still processed, and each finished block frees its entry
   * - a ring frame sent while another access is outstanding
     - against the controller's rule; the frame is lost or cut, as section Register ring describes

Register ring
-------------

The ring carries frames of four bytes on ``ring_in_data`` with
``ring_in_valid`` high. Bytes of a frame may be separated by idle cycles.

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - field
   * - 0
     - 7
     - done: an earlier node has answered
   * - 0
     - 6:0
     - hops: nodes still to pass before the target
   * - 1
     - 7
     - write (1) or read (0)
   * - 1
     - 6:0
     - register address
   * - 2
     - 7:0
     - write data; read data on return (a refused read, or a read of an
       unlisted address, returns 0, and a write returns its own data)
   * - 3
     - 1:0
     - status, sent as 0: 1 done, 2 refused (core in reset), 3 no such register
   * - 3
     - 7:2
     - sent as 0; a local answer returns 0

The node stores a whole frame. A frame with done set, or with hops above 0,
is forwarded unchanged except that hops falls by one (only when done is
clear). A frame with done clear and zero hops is for this node: the access
goes through the mailbox, and the frame is forwarded with done set, the read
data (or the write data) in byte 2 and the status in byte 3. A frame leaves
as four bytes on consecutive cycles of ``ring_clk``. Its first byte is on
``ring_out_data`` three cycles after the cycle in which its last byte was on
``ring_in_data`` when it is forwarded, and five cycles after for a local
access while ``clk`` runs at its functional rate. With bytes sent back to
back, the last byte of a local answer leaves eleven cycles after the first
byte of the request arrived.

The ring has no back-pressure. The ring controller therefore keeps at most
one access outstanding on the whole ring: it starts a frame only after the
previous one has come back to it or the ring has been reset. A byte that
arrives after the last byte of a frame and before the cycle in which that
frame's last byte leaves is discarded. If the controller breaks its rule, the
outcome depends on where the second frame falls:

- A frame that arrives wholly inside that time is lost, and nothing comes
  back for it. A frame for the next node (hops 1) sent one idle cycle behind
  a read of this node is lost this way, and the read is answered normally.
- A frame whose first bytes arrive inside that time and whose last bytes
  arrive after it is cut. Its last bytes are taken as the start of a new
  frame, which the bytes of the next frame complete, so a corrupted frame
  goes on and the node stays out of step with the controller until a ring
  reset. For example, if only the last two bytes of the frame
  ``01 84 66 00`` arrive after a read's answer has left, a read of ID sent
  next comes back as ``65 00 00 00``.
- A frame that arrives after the answer has left is handled normally.

The controller recovers from a lost or cut frame with a ring reset.

The two instances on the modem need no strap, because each is addressed by
its position on the ring.

Mailbox
~~~~~~~

The ring node posts an access by toggling a request bit, with address, data
and direction held stable until the answer. The core half synchronizes the
toggle into ``clk``, performs the access (or refuses it while the core is in
reset) and toggles an answer bit with the read data and the status held. The
ring node synchronizes the answer into ``ring_clk``. Both halves are reset by
``ring_rst_n``, so a core reset never loses an answer.

Registers
---------

Addresses are 7 bits. Unlisted addresses answer status 3. Writes to
read-only registers are ignored with status 1. While the core is in reset
every access answers 2, including one to an unlisted address.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x00
     - ID
     - R
     - 0x4D
     - block identifier
   * - 0x01
     - VERSION
     - R
     - 0x01
     - revision
   * - 0x02
     - CTRL
     - RW
     - 0x00
     - bit 0: full tree above tau3; bits 7:1 read as 0
   * - 0x04, 0x05
     - TAU1
     - RW
     - 0x0200
     - threshold 1, Q8.8 (low byte at the lower address)
   * - 0x06, 0x07
     - TAU2
     - RW
     - 0x0400
     - threshold 2
   * - 0x08, 0x09
     - TAU3
     - RW
     - 0x0800
     - threshold 3
   * - 0x10, 0x11
     - VECTORS
     - R
     - 0
     - vectors whose last beat has left, 16 bits, wrapping; reading 0x10 latches the high byte, which 0x11 returns (0 after a core reset); writes latch nothing
   * - 0x12, 0x13
     - BLOCKS
     - R
     - 0
     - entries written to the matrix ring, 16 bits, wrapping; reading 0x12 latches the high byte for 0x13
   * - 0x14
     - STATUS
     - R
     - 0x07
     - bit 0 vector buffer empty, bit 1 matrix ring empty, bit 2 LLR buffer empty (the output register and skid entry are not counted)

The thresholds are read by the preprocessor at the split decision of each
block. A threshold rewritten byte by byte can be used half-changed by a block
in flight, so change thresholds while no estimate is being processed.

Scan test
---------

A tester drives ``test_mode`` high for the whole test, which opens every clock
gate, bypasses the reset synchronizers and enables ``scan_out``. With
``scan_en`` high each chain shifts one bit per rising edge of its clock, at a
period of 10 ns or more on both clocks. Chains 0 to 7 are on ``clk`` and
chain 8 on ``ring_clk``.

Both resets must stay high (inactive) in every cycle in which ``scan_en`` is
high, as is usual in scan test. The shift constraints take both pins as
constants, so no reset edge is timed in that mode. The resets may be driven
as the test needs while ``scan_en`` is low.

Revisions
---------

The block ships in three revisions. Everything above describes the base
revision ``mdet``. The credit revision ``mdet_credit`` (ECO 1) changes the
flow control of the LLR port, as described below. The tie-break revision
``mdet_tiebreak`` takes ECO 1 and ECO 2. Its tree search orders candidates of
equal metric by parent and then by the lower symbol, also where two siblings
reach equal metrics from unequal distances (tree description, section Tie
rule). That changes some LLR values, but nothing else at the ports. VERSION
reads 0x01 in all three.

LLR credits
~~~~~~~~~~~

In both ECO revisions the decoder never holds a beat on the pins. It has an
input buffer of 8 beats and returns one credit for each beat that leaves that
buffer. The detector counts the credits it holds, 8 after a core reset, and
offers a beat only while the count is above 0. A beat moves on every rising
edge of ``clk`` at which ``llr_valid`` is high and takes one credit.

.. list-table::
   :header-rows: 1

   * - port
     - in the ECO revisions
   * - ``llr_valid``
     - a beat moves on the next rising edge; high only while the count is
       above 0
   * - ``llr_data``, ``llr_last``
     - that beat; ``llr_last`` is low whenever ``llr_valid`` is low, with
       the same exception after the fall of ``rst_n`` as in the base
   * - ``llr_ready``
     - returns one credit on each rising edge at which it is high

``llr_ready`` arrives 660 ps into the cycle, so it only enters a flop at the
pin. A credit returned on edge n is counted on edge n + 1, and the beat that
it pays for can move on edge n + 2 at the earliest. For example, take the
count at 0 with a beat waiting, and ``llr_ready`` high at edge 100 only. The
count is 1 after edge 101, ``llr_valid`` rises after that edge, the beat
moves on edge 102, and ``llr_valid`` falls after it.

A decoder that returns the credit of each beat k edges after the beat arrived
gets every credit back k + 2 edges after it was spent. The link then carries
one beat per cycle for k up to 6, and 8 beats in every k + 2 cycles beyond
that. At 256-QAM a stream at the specification's rate needs 4 beats in 8
cycles, which holds up to k = 14. A slower decoder slows the detector down
(the LLR buffer fills, then the vector buffer, and ``sym_ready`` falls), and
nothing is lost.

.. list-table::
   :header-rows: 1

   * - where credits meet
     - outcome
   * - a credit counted on the edge on which a beat moves
     - both take effect, so the count is unchanged
   * - a credit counted at 8 while no beat moves
     - dropped; the count stays at 8
   * - a credit counted at 8 on the edge on which a beat moves
     - taken in place of that beat's own, so the count stays at 8
   * - ``llr_ready`` high on more edges than there are credits outstanding
     - every credit that would take the count above 8 is dropped
   * - a core reset
     - ``llr_valid`` falls with ``rst_n``, the count is 8 from the third edge
       after the fall and stays at 8 through the fourth edge after the rise
       (section Resets); credits returned in that time are lost
   * - a ring reset
     - no effect on the link

The count stops at 8 because a decoder that keeps to the protocol never owes
more than 8 credits, so a ninth credit can only come from a decoder fault.
Stopping there keeps the 4-bit counter from wrapping. A decoder that holds
``llr_ready`` high in every cycle, as a decoder of the base revision does
while it has room, returns credits that it does not owe. It is then sent a
beat in every cycle in which one is ready, and after ``llr_ready`` falls up to
9 more beats follow (8 on the count and one still in the pin flop), so such a
decoder cannot be used with the ECO revisions.

The decoder's input shares ``rst_n`` with the detector (integration notes,
section Resets). Its buffer empties with the reset, and it returns no credit
for a beat that it took before the reset. The first beat after a core reset
therefore needs no credit returned: 8 beats can leave before the first
credit comes back.
