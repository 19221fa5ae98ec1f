Preprocessor
============

``mdet_preproc`` turns each channel estimate into one matrix entry. It runs
the sorted modified Gram-Schmidt of the specification on A = [H; rho I], the
condition estimate and split, and then either rounds Q1 into tree weights or
forms the linear MMSE filter. Two pipeline stages hold two blocks in flight,
and each stage is a fixed sequence of micro-operations over its own four
complex lanes, square root and dividers. A new estimate is taken every 90
cycles when input is waiting, against the 96 cycles that a 12-vector block
allows.

Structure
---------

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``mdet_preproc``
     - pin register, one-estimate input register, the two stages, output register
   * - ``mdet_preproc_stage``
     - block state, sequencer, four lanes, one square root, four dividers
       (parameter ``LAST`` selects the first or the second stage)
   * - ``mdet_preproc_lane``
     - complex multiply lane: four 16 x 21 signed multipliers, each split into
       three 7-bit slices of the second operand
   * - ``mdet_preproc_isqrt``
     - floor square root of 32 bits, 2 root bits a cycle, 8 cycles plus 1
   * - ``mdet_preproc_idiv``
     - floor quotient, 25-bit dividend, 16-bit divisor, saturated to 20 or
       8 bits, 2 quotient bits a cycle (10 or 4 cycles plus 1)

The block state of a stage is the upper half of A (the four antenna rows,
holding Q1 once a column is processed), the lower half, the norms, R, the
permutation, rho, the reciprocal of rho and the tree scale. The lower half
is kept in sorted row order: lower row s is row 4 + perm[s] of A. In that
order the lower half is always upper triangular with rho on the diagonal of
every unprocessed column, so at step k the lower rows that can be nonzero are
exactly rows 0 to k. The sequencer enables only those lanes, and the lanes it
leaves out hold entries that are zero in exact arithmetic too (a zero entry
stays zero through rnd and sat16), so skipping them is bit-exact. A pivot swap
exchanges columns k and j* of the upper half and of lower rows 0 to k - 1
only, because swapping the permutation entries also exchanges lower rows k
and j*, which hold nothing but their rho diagonals.

A lane takes one complex product per cycle. Its operands are chosen from the
state and registered in the issue cycle, the slice products are formed in the
next cycle, and the complex sum in the one after. In the fourth cycle the
stage rounds, saturates, subtracts or accumulates the result and writes the
state, so a dependent product can issue four cycles after its source. Lane l
works on upper row l or lower row l, which keeps most operand muxes at four or
eight inputs. The lane modes are the plain product, the conjugate product
conj(x) y (dot products and norms) and a wide mode that multiplies the high
and low 12-bit halves of a 24-bit value by a 20-bit factor for the last
filter product.

Schedule
--------

Cycle 0 is the cycle in which the stage takes its block. Both stages run one
sequence per block, so the schedule does not depend on the data, except that
tree blocks end the second stage early.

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
   * - 9, 10
     - rho and rho^2 (root and remainder of the square root), add rho^2 to
       every norm, start 2^24 / rho and 2^16 / rho
     -
   * - 11
     - pivot k = 0, start the square root
     -
   * - 20, 31
     - r_00 ready, start the reciprocal; reciprocal ready, swap columns
     -
   * - 32, 33
     - q column 0, upper rows then lower row 0
     - 4, 1
   * - 36 to 38
     - r_01, r_02, r_03
     - 4 each
   * - 42
     - norm downdate of columns 1 to 3
     - 3
   * - 43 to 48
     - column update, columns 1 to 3 (upper, then lower row 0)
     - 4, 1
   * - 49, 58, 69
     - pivot k = 1, r_11 ready, reciprocal ready and swap
     -
   * - 70, 71
     - q column 1
     - 4, 2
   * - 74 to 77
     - r_12, r_13 (upper, then lower row 0)
     - 4, 1
   * - 81
     - norm downdate of columns 2 and 3
     - 2
   * - 82 to 85
     - column update, columns 2 and 3
     - 4, 2
   * - 89
     - block ready for the second stage
     -

.. list-table:: Second stage
   :header-rows: 1

   * - cycles
     - operation
     - lanes
   * - 1, 10, 21
     - pivot k = 2, r_22 ready, reciprocal ready and swap
     -
   * - 22, 23
     - q column 2
     - 4, 3
   * - 26, 27
     - r_23
     - 4, 2
   * - 31
     - norm downdate of column 3
     - 1
   * - 32, 33
     - column update, column 3
     - 4, 3
   * - 35, 44
     - pivot k = 3, r_33 ready; tau1 to tau3 times r_33 on the lanes
     - 3
   * - 55
     - reciprocal ready, split decided
     -
   * - 56, 57
     - q column 3
     - 4, 4
   * - 61
     - tree block: entry ready
     -
   * - 58 to 61
     - linear block: mu sums, one column a cycle
     - 1 to 4
   * - 62 to 71
     - T = Q2 Q1^H, one (row, column) term a cycle over the ten nonzeros of Q2
     - 4
   * - 65, 76, 81
     - start 2^24 / mu on all four dividers, scale ready and lambda
       divisions started, lambda ready
     -
   * - 75 to 78
     - rnd(T inv_rho, 12), one layer a cycle
     - 4
   * - 80 to 83
     - times scale, rounded to Q3.8
     - 4
   * - 88
     - linear block: entry ready
     -

The first stage takes 90 cycles per block and the second 62 (tree) or 89
(linear), so the first stage sets the rate. Each Gram-Schmidt step costs 21
cycles of square root and reciprocal and about 12 cycles of products and
writeback, and the data dependencies leave the lanes idle most of the time.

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
   * - split products
     - 3
     - 3
   * - mu and T
     - 288
     - 144
   * - filter scaling (second product as high and low halves)
     - 96
     - 96
   * - total
     - 911
     - 571

"Generic" counts all eight rows and the full filter sums, the way a schedule
without zero skipping would issue them. Counting the last filter product once
per value instead of as two halves, the issued total is 539.

The unit has 32 real 16 x 21 multipliers (four lanes in each stage) and, in
each stage, one square root and four dividers. The three threshold products
of the split also run on the lanes. The planned count was about eight
multipliers and one shared reciprocal and square-root unit. That count covers
the products (571 in 90 cycles is 6.3 a cycle), but the dependency chain does
not fit it: with two stages, each must finish two pivots, square roots,
reciprocals and the product bursts between them in 96 cycles. With two lanes
a stage, the longer bursts would bring the first stage to about 101 cycles.

Size
----

Yosys (``read_slang``, ``synth``) and a plain ABC mapping onto the ASAP7 RVT
libraries, without timing constraints or scan, give these counts. The lanes
dominate, and the figures will move once the flow maps full adders and adds
scan flops and buffers.

.. list-table::
   :header-rows: 1

   * - part
     - generic cells
     - ASAP7 cells
   * - one lane (4 multipliers, 476 flops)
     - 11,416
     - 10,250
   * - one divider
     - 819
     - 849
   * - one square root
     - 613
     -
   * - whole unit (11,055 flops)
     - 179,409
     - 151,871

Two blocks in flight
--------------------

Each stage owns a full copy of the block state. A finished first stage waits
in its last state until the second stage is idle, and the second stage then
copies the whole state in one cycle. The second stage in turn waits until
the output register is empty. Entries therefore leave in estimate order, and
back-pressure from the ring stops the second stage, then the first, then the
input register, and finally ``chan_ready``.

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
five cycles, which costs nothing at one estimate per 90 cycles. Two estimates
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
     - about 150
   * - linear (split 0)
     - about 180

Clock gating
------------

``idle`` is high when the pin register and the estimate register are empty,
both stages are idle with no lane result in flight, and the output register
is empty. Every flop of the unit loads only under an enable that is then low,
so with ``idle`` high and ``chan_valid`` low nothing changes. A partly
received estimate leaves ``idle`` high, because it changes only when the next
beat arrives. The thresholds and ``full_tree`` are sampled in the second
stage 44 cycles after it takes the block, when r_33 leaves the square root.

Verification
------------

A bit-exact reference model of the preprocessor, written from the
specification, generates random estimates and their expected entries:
random H in Q1.10 at several amplitudes, diagonal H with unequal gains,
nearly dependent and very weak columns, entries at full scale, nu from 16 to
65535, all four modulations, five threshold sets (including all-zero and
all-maximum) and ``full_tree`` both ways. A unit testbench (Verilator) drives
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
     - all exact, 90.00 cycles per estimate
   * - back to back, thresholds changed every 10 estimates (drained first)
     - 3 x 400
     - all exact
   * - random input gaps, ``ent_ready`` low one cycle in four and for
       150 to 450 cycles now and then
     - 3 x 400
     - all exact, ``ent_data`` stable while stalled
   * - ``ring_full`` toggling, ``ent_ready`` low one cycle in eight
     - 3 x 400
     - all exact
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
