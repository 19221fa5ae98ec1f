Preprocessor
============

``mdet_preproc`` turns each channel estimate into one matrix entry. It runs
the sorted modified Gram-Schmidt of the specification on A = [H; rho I], the
condition estimate and split, and then either rounds Q1 into tree weights or
forms the linear MMSE filter. Two pipeline stages hold two blocks in flight.
Each stage is a fixed sequence of micro-operations with its own square root
and dividers, and both stages share one bank of four complex lanes. Back to
back, a new estimate is taken about every 84 cycles, against the 96 cycles
that a 12-vector block allows.

Structure
---------

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``mdet_preproc``
     - pin register, one-estimate input register, the two stages, the four
       shared lanes and their arbiter
   * - ``mdet_preproc_stage``
     - block state, sequencer, one square root, dividers (parameter ``LAST``
       selects the first or the second stage)
   * - ``mdet_preproc_lane``
     - complex multiply lane: four 16 x 21 signed multipliers, each split into
       an 11-bit and a 10-bit slice of the second operand
   * - ``mdet_preproc_isqrt``
     - floor square root of 32 bits, 4 root bits a cycle, 4 cycles plus 1
   * - ``mdet_preproc_idiv``
     - floor quotient, 25-bit dividend, 16-bit divisor, saturated to 20 or
       8 bits, 4 quotient bits a cycle (5 or 2 cycles plus 1)

The block state of a stage is the upper half of A (the four antenna rows,
holding Q1 once a column is processed), the lower half, the norms, R, the
permutation, rho and the tree scale. The lower half is kept in sorted row
order: lower row s is row 4 + perm[s] of A. In that order the lower half is
always upper triangular with rho on the diagonal of every unprocessed column,
so at step k the lower rows that can be nonzero are exactly rows 0 to k. The
sequencer enables only those lanes, and the lanes it leaves out hold entries
that are zero in exact arithmetic too (a zero entry stays zero through rnd
and sat16), so skipping them is bit-exact. A pivot swap exchanges columns k
and j* of the upper half and of lower rows 0 to k - 1 only, because swapping
the permutation entries also exchanges lower rows k and j*, which hold
nothing but their rho diagonals. The entries below the diagonal of the lower
half and on and below the diagonal of R are read as constant zero, so they
have no flops.

A lane takes one complex product per cycle. Its operands are chosen from the
state and registered in the issue cycle, the slice products are formed in the
next cycle, and the complex sum in the one after. In the fourth cycle the
stage rounds, saturates, subtracts or accumulates the result and writes the
state, so a dependent product can issue four cycles after its source. Lane l
works on upper row l or lower row l, which keeps most operand muxes at four or
eight inputs. The lane modes are the plain product, the conjugate product
conj(x) y (dot products and norms) and a wide mode that multiplies the high
and low 12-bit halves of a 24-bit value by a 20-bit factor. The wide mode
serves the last filter product and the threshold products tau r_33, where
both factors are unsigned 16-bit values.

Lane sharing
------------

Each stage raises a request in every cycle in which its sequencer wants to
issue a product. The first stage wins when both ask, and the refused stage
holds its sequencer in the issue state and tries again in the next cycle.
Every product of a burst therefore issues no earlier than the fixed schedule
below, and a stall only widens the gaps between a writeback and the products
that read it. Two results can arrive while a stage is held, so both are kept
until taken: the square root's root stays in its output register and a flag
records that it is done, and the same holds for the reciprocal. The first
stage adds rho^2 to the norms only once the last norm has been written back,
and the second stage decides the split when the threshold products are
written back and does not leave its reciprocal wait before then.

Schedule
--------

Cycle 0 is the cycle in which the stage takes its block. The tables give the
schedule of one block with the lanes to itself. Under back-to-back traffic
the two stages meet on the lanes and the refused stage slips by a few cycles.

.. list-table:: First stage
   :header-rows: 1

   * - cycles
     - operation
     - lanes
   * - 0
     - take estimate, start isqrt(nu << 8)
     -
   * - 1 to 4
     - column norms of H, column c in cycle c + 1
     - 4
   * - 5, 9
     - rho and rho^2 (root and remainder of the square root), then add rho^2
       to every norm
     -
   * - 10
     - pivot k = 0, start the square root
     -
   * - 16, 22
     - r_00 ready, start the reciprocal; reciprocal ready, swap columns
     -
   * - 23, 24
     - q column 0, upper rows then lower row 0
     - 4, 1
   * - 27 to 29
     - r_01, r_02, r_03
     - 4 each
   * - 33
     - norm downdate of columns 1 to 3
     - 3
   * - 34 to 39
     - column update, columns 1 to 3 (upper, then lower row 0)
     - 4, 1
   * - 40, 46, 52
     - pivot k = 1, r_11 ready, reciprocal ready and swap
     -
   * - 53, 54
     - q column 1
     - 4, 2
   * - 57 to 60
     - r_12, r_13 (upper, then lower row 0)
     - 4, 1
   * - 64
     - norm downdate of columns 2 and 3
     - 2
   * - 65 to 68
     - column update, columns 2 and 3
     - 4, 2
   * - 72
     - block ready for the second stage
     -

.. list-table:: Second stage
   :header-rows: 1

   * - cycles
     - operation
     - lanes
   * - 0
     - take block, start 2^24 / rho and 2^16 / rho
     -
   * - 1, 7, 13
     - pivot k = 2, r_22 ready, reciprocal ready and swap
     -
   * - 14, 15
     - q column 2
     - 4, 3
   * - 18, 19
     - r_23
     - 4, 2
   * - 23
     - norm downdate of column 3
     - 1
   * - 24, 25
     - column update, column 3
     - 4, 3
   * - 27, 33
     - pivot k = 3, r_33 ready; tau1 to tau3 times r_33 on the lanes
     - 3
   * - 39
     - reciprocal ready, split decided
     -
   * - 40, 41
     - q column 3
     - 4, 4
   * - 45
     - tree block: entry offered to the ring
     -
   * - 42 to 45
     - linear block: mu sums, one column a cycle
     - 1 to 4
   * - 46 to 55
     - T = Q2 Q1^H, one (row, column) term a cycle over the ten nonzeros of Q2
     - 4
   * - 49, 55, 58
     - start 2^24 / mu on all four dividers, scale ready and lambda
       divisions started, lambda ready
     -
   * - 59 to 62
     - rnd(T inv_rho, 12), one layer a cycle
     - 4
   * - 64 to 67
     - times scale, rounded to Q3.8
     - 4
   * - 72
     - linear block: entry offered to the ring
     -

Alone, the first stage takes 72 cycles and the second 45 (tree) or 72
(linear). The lanes are busy for 27 cycles of the first stage and up to 36 of
the second, so back to back the stages lose some cycles to each other. With
the thresholds fixed, 300 estimates in a row took 83.4 cycles each. Each
Gram-Schmidt step costs 13 cycles of pivot, square root and reciprocal and about 12
cycles of products and writeback.

Product count
-------------

The counts below are real multiplications that contribute to a result. A
lane runs all four of its multipliers whenever it is enabled.

.. list-table::
   :header-rows: 1

   * - step
     - generic
     - issued
   * - column norms (rho^2 comes from the square root)
     - 64
     - 32
   * - step 0 (q, r, update, norm downdate)
     - 214
     - 117
   * - step 1
     - 148
     - 99
   * - step 2
     - 82
     - 65
   * - step 3
     - 16
     - 15
   * - split products (wide mode, two halves each)
     - 6
     - 6
   * - mu and T
     - 288
     - 144
   * - filter scaling (second product as high and low halves)
     - 96
     - 96
   * - total
     - 914
     - 574

"Generic" counts all eight rows and the full filter sums, the way a schedule
without zero skipping would issue them. The 574 issued products of one block
take 63 lane cycles of the 16 multipliers.

The unit has 16 real 16 x 21 multipliers in the four shared lanes. The first
stage has one square root and one divider (its reciprocals), and the second
stage one square root and four dividers (its reciprocals, 2^24 / rho,
2^16 / rho, and the scale and lambda divisions of the four layers). The
architecture planned about eight multipliers and one shared reciprocal and
square-root unit. That count covers the products, but with the dependency
chain of a block at about 120 cycles it leaves no room for the bursts of two
blocks to queue behind each other.

Size
----

Yosys (``read_slang``, ``synth -booth``) and ABC with a 1,017 ps delay
target onto the ASAP7 LVT SS libraries, as in the flow but without scan and
buffering, give these counts.

.. list-table::
   :header-rows: 1

   * - part
     - ASAP7 cells
     - flops
   * - one lane
     - 8,002
     - 412
   * - whole unit
     - 95,789
     - 7,018

The four lanes are about a third of the unit. The rest is the two copies of
the block state, their write enables and read muxes, and the writeback
arithmetic of each stage.

Two blocks in flight
--------------------

Each stage owns a full copy of the block state. A finished first stage waits
in its last state until the second stage is idle, and the second stage then
copies the whole state in one cycle. The second stage offers its finished
entry on ``ent_valid`` and ``ent_data`` straight from its own state and holds
it until the ring takes it, so there is no separate output register. The
entry fields pass through the weight rounding and a four-way layer select
before they reach the ring's write data. Entries leave in estimate order,
and back-pressure from the ring stops the second stage, then the first, then
the input register, and finally ``chan_ready``.

Input register
--------------

``chan_data`` enters a 128-bit pin register that loads whenever
``chan_valid`` is high, and ``beat_valid`` records that the beat was
accepted. The next cycle always moves an accepted beat into the estimate
register (three H beats, then nu and the modulation from the header). The
estimate register is full from the cycle after the header moved in until the
first stage takes the estimate.

.. code-block:: text

   chan_ready = !estimate_full && !(beat_valid && beat_count == 3) && !ring_full && rst_n

``estimate_full``, ``beat_valid`` and ``beat_count`` are flops, and ``rst_n``
(the synchronized reset) is ANDed in directly, so no beat is taken while
reset is asserted. The second term drops ``chan_ready`` in the cycle in which
the header sits in the pin register, so a beat never has to wait there. The
pins therefore see one gate before their flops (the load enable of the pin
register, and the AND that forms ``beat_valid``). Four beats take at least
five cycles, which costs nothing at one estimate per 84 cycles. Two estimates
sent back to back are never overwritten or lost, because the second one is
held off by ``chan_ready`` until the first has moved into the first stage.

Latency
-------

Measured from the cycle in which the header beat is accepted to the cycle in
which the entry moves to the ring, with nothing else in flight and
``ent_ready`` high:

.. list-table::
   :header-rows: 1

   * - block
     - cycles
   * - tree (split 1 to 4)
     - 116 to 120
   * - linear (split 0)
     - 146

Clock gating
------------

``idle`` is high when the pin register and the estimate register are empty,
and both stages are idle with no lane result in flight. A finished entry
keeps the second stage out of idle until the ring takes it. Every flop of the unit loads only under an enable that is then low,
so with ``idle`` high and ``chan_valid`` low nothing changes. A partly
received estimate leaves ``idle`` high, because it changes only when the next
beat arrives. The thresholds are sampled in the second stage when the
threshold products issue (33 cycles after it takes the block, later if the
lanes are busy) and ``full_tree`` when the products are written back, so
both must be held while blocks are in flight.

Verification
------------

A bit-exact reference model of the preprocessor, written from the
specification, generates random estimates and their expected entries:
random H in Q1.10 at several amplitudes, diagonal H with unequal gains,
nearly dependent and very weak columns, entries at full scale, nu from 16 to
65535, all four modulations, five threshold sets (including all-zero and
all-maximum) and ``full_tree`` both ways. A further set uses thresholds from
0x8000 to 0xffff, where the threshold products need the full unsigned
16 bits. A unit testbench (Verilator) drives
``mdet_preproc`` through a model of its clock gate and compares every entry.
The model also agrees with the project's reference model on 3,000 random
cases.

.. list-table::
   :header-rows: 1

   * - run
     - estimates
     - result
   * - back to back, ``ent_ready`` high, thresholds fixed
     - 300
     - all exact, 83.40 cycles per estimate
   * - back to back, thresholds changed every 10 estimates (drained first)
     - 3 x 400
     - all exact, 89.0 to 89.6 cycles per estimate with the drains
   * - back to back, thresholds from 0x8000 to 0xffff
     - 300
     - all exact
   * - random input gaps, ``ent_ready`` low one cycle in four and for
       150 to 450 cycles now and then
     - 3 x 400
     - all exact, ``ent_data`` stable while stalled
   * - ``ring_full`` toggling, ``ent_ready`` low one cycle in eight
     - 3 x 400
     - all exact, 90.3 to 91.7 cycles per estimate
   * - one estimate at a time
     - 3 x 400
     - all exact (latency above)
   * - edge cases, ``ring_full`` toggling
     - 200
     - all exact
   * - reset asserted in mid-traffic with ``chan_valid`` high
     - 60
     - ``chan_ready`` low throughout, traffic after reset exact
   * - one expected entry corrupted on purpose
     - 20
     - mismatch reported, run fails

Every split occurred often (one set of 400 random estimates held 271 linear
blocks, 44 of split 1, 32 of split 2, 30 of split 3 and 23 of split 4). A
further 200 edge cases (H all zero, a single nonzero entry, full-scale
entries, nu from 0 to 17 and 65535) were also exact, although the interface
allows nu only from 16.
