Preprocessor
============

``mdet_preproc`` turns each channel estimate into one matrix entry. It runs
the sorted modified Gram-Schmidt of the specification on A = [H; rho I], the
condition estimate and split, and then either rounds Q1 into tree weights or
forms the linear MMSE filter. Two pipeline stages hold two blocks in flight.
Each stage is a fixed sequence of micro-operations, and the stages share one
bank of four complex lanes, one square root and one divider. The second
stage has one more divider of its own. Back to back, a new estimate is taken
about every 87.5 cycles, against the 96 cycles that a 12-vector block allows.

Structure
---------

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``mdet_preproc``
     - pin register, one-estimate input register, the two stages, and the
       shared lanes, square root and divider with their arbiters
   * - ``mdet_preproc_stage``
     - block state, sequencer, writeback arithmetic, and in the second stage
       (parameter ``LAST``) its own divider
   * - ``mdet_preproc_lane``
     - complex multiply lane with three real multipliers (16 x 21, 16 x 17
       and 17 x 22 bits), each split into two slices of its second operand,
       and a result valid bit
   * - ``mdet_preproc_isqrt``
     - floor square root of 32 bits, 4 root bits (two radix-4 digits) a
       cycle, 4 cycles plus 1
   * - ``mdet_preproc_idiv``
     - floor quotient, 25-bit dividend, 16-bit divisor, saturated to 20 or
       8 bits, 4 quotient bits (two radix-4 digits) a cycle (5 or 2 cycles
       plus 1)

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

The first stage runs steps 0 and 1 and the second steps 2 and 3, so the high
bit of the step is the parameter ``LAST`` and only the low bit is a flop. The
pivot is never below the step, so its high bit is constant in the second
stage as well. Every mux and write decoder indexed by the step or the pivot
therefore has half the inputs. The writeback also repeats the column and lane
limits of each operation, so that synthesis drops the write paths a stage
never uses. The constant step bit removed about 5,600 cells and the write
limits about 2,000.

A lane takes one complex product per cycle. Its operands are chosen from the
state and registered in the issue cycle, together with the sums x_re + x_im
(or x_re - x_im for the conjugate product) and y_re + y_im of the
three-multiplication complex product. The slice products are formed in the
next cycle, and the slices are added and combined in the one after, as one
carry-save tree and one carry-propagate add for each output. A plain product
(q, the column update and the first filter product, all rounded by 2^12)
carries the rounding bias 2^11 from there, and the R, mu and T accumulators
start from the bias instead of zero, so rnd(., 12) in the writeback is a
shift. In the fourth cycle the stage saturates, subtracts or accumulates the
result and writes the state, with at most one carry-propagate add, so a
dependent product can issue four cycles after its source. Each lane marks
its own results with a valid bit, and the writeback gates the lane sums
with it. Lane l works on upper row l or lower row l, which keeps most operand
muxes at four or eight inputs. The lane modes are the plain product, the
conjugate product conj(x) y (dot products and norms) and a wide mode that
multiplies the high and low 12-bit halves of a 24-bit real value by a 20-bit
factor. Wide mode uses two of the three multipliers and returns its result on
the real output only, so the last filter product issues the real and the
imaginary parts of a layer in two cycles. The threshold products tau r_33
also use wide mode, because both factors are unsigned 16-bit values.

Every product except the wide ones stays below 2^35 in magnitude, and so do
the sums that the stage forms from them, so the writeback arithmetic works in
37 bits. Only the last filter product reads the full 46-bit lane result.

Sharing
-------

Each stage raises a lane request in every cycle in which its sequencer wants
to issue a product. The first stage wins when both ask, and the refused stage
holds its sequencer in the issue state and tries again in the next cycle.
Every product of a burst therefore issues no earlier than the fixed schedule
below, and a stall only widens the gaps between a writeback and the products
that read it.

The square root and the shared divider are arbitrated the same way, with the
first stage first. A unit can be granted again in the cycle in which it
delivers its result, because the owner takes the result in that cycle: the
first stage stores rho and rho^2 as soon as its first root arrives, and a
stage stores the reciprocal in its ``inv`` register when the division is
done. A refused pivot waits in ``S_SELECT``, and a refused reciprocal keeps
its request up, with the divisor read back from ``rdiag``. The first stage
takes an estimate only in a cycle in which it is granted the square root.

At the start of a block the divider of the second stage forms 2^16 / rho
(the tree scale) and then 2^24 / rho. The linear divisions run in four
passes of two layers each, on that divider and the shared one together: the scales of layers 0 and 1, then of
layers 2 and 3, then the lambdas in the same order. A pass starts only when
the shared divider is granted.

Schedule
--------

Cycle 0 is the cycle in which the stage takes its block. The tables give the
schedule of one block with the shared units to itself. Under back-to-back
traffic the two stages meet on the lanes and the refused stage slips by a few
cycles.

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
     - rho and rho^2 stored from the square root, then rho^2 added to every
       norm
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
   * - 0, 3, 9
     - take block and start 2^16 / rho, then 2^24 / rho, inv_rho ready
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
   * - 49, 56, 63, 67
     - division passes start: scales of layers 0 and 1, of layers 2 and 3,
       lambdas of layers 0 and 1, of layers 2 and 3
     -
   * - 59 to 62
     - rnd(T inv_rho, 12), one layer a cycle
     - 4
   * - 64 to 71
     - times scale, rounded to Q3.8, real then imaginary part of each layer
     - 4
   * - 76
     - linear block: entry offered to the ring
     -

Alone, the first stage takes 72 cycles and the second 45 (tree) or 76
(linear). The lanes are busy for 27 cycles of the first stage and up to 40 of
the second, so back to back the stages lose some cycles to each other. With
the thresholds fixed, 300 estimates in a row took 87.47 cycles each. Each
Gram-Schmidt step costs 13 cycles of pivot, square root and reciprocal and
about 12 cycles of products and writeback.

Product count
-------------

The counts below are real multiplications that contribute to a result,
counted as four for a full complex product. A lane forms a complex product
with three multiplications and runs all three whenever it is enabled.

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
take 67 lane cycles.

The unit has 12 real multipliers in the four shared lanes, one square root
and two dividers. The shared divider forms the reciprocals of both stages and
half of the linear divisions, and the divider of the second stage forms the
rho divisions and the other half. The architecture planned about eight
multipliers and one shared reciprocal and square-root unit. That count covers
the products, but with the dependency chain of a block at about 120 cycles it
leaves no room for the bursts of two blocks to queue behind each other.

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
     - 6,096
     - 354
   * - square root
     - 1,170
     - 87
   * - divider
     - 1,121
     - 96
   * - whole unit
     - 76,733
     - 6,753

The lane, square root and divider counts are of an earlier revision. The
explicit carry-save trees and prefix adders of the timing changes (below)
cost about 3,400 cells (71,832 cells before them), and the registered
operands, norm comparisons and accumulator loads of the later timing
changes about 500 flops and 1,500 cells (75,272 cells before them), with
Kogge-Stone mapping of the two-term adders. The four lanes are about a third
of the unit. Most of the rest is the two copies of the block state, their
write enables and read muxes, and the writeback arithmetic of each stage.

.. list-table:: Reductions in this revision
   :header-rows: 1

   * - change
     - whole unit, cells
   * - previous revision
     - 95,789
   * - writeback in 37 bits
     - 91,783
   * - three-multiplier lanes, last filter product in two cycles
     - 84,961
   * - second stage with two dividers, first stage with one
     - 82,811
   * - one shared square root
     - 81,872
   * - constant high step bit, operations limited to their stage
     - 76,254
   * - one divider shared by both stages
     - 75,834
   * - write paths limited to the columns and lanes of each operation
     - 73,870
   * - filter, scales and lambdas in layer order, one adder for the negated
       weights
     - 71,641

Two blocks in flight
--------------------

Each stage owns a full copy of the block state. A finished first stage waits
in its last state until the second stage is idle, and the second stage then
copies the whole state in one cycle. The second stage offers its finished
entry on ``ent_valid`` and ``ent_data`` straight from its own state and holds
it until the ring takes it, so there is no separate output register. The
tree fields pass through the weight rounding before they reach the ring's
write data. The linear fields need no select, because the filter, the scales
and the lambdas are kept in layer order: row s of T is written to layer
perm[s], and each scale and lambda goes to the layer of its row. Entries leave in estimate order,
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
five cycles, which costs nothing at one estimate per 87 cycles. Two estimates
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
     - 150

Clock gating
------------

``idle`` is high when the pin register and the estimate register are empty,
and both stages are idle with no lane result in flight. The shared square
root and divider only run for a stage that is waiting for them, and a
finished entry keeps the second stage out of idle until the ring takes it.
Every flop of the unit loads only under an enable that is then low, so with
``idle`` high and ``chan_valid`` low nothing changes. A partly received
estimate leaves ``idle`` high, because it changes only when the next beat
arrives. The thresholds are sampled in the second stage when the threshold
products issue (33 cycles after it takes the block, later if the lanes are
busy) and ``full_tree`` when the products are written back, so both must be
held while blocks are in flight.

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
     - all exact, 87.47 cycles per estimate
   * - back to back, thresholds changed every 10 estimates (drained first)
     - 3 x 400
     - all exact, 93.0 to 93.7 cycles per estimate with the drains
   * - back to back, thresholds from 0x8000 to 0xffff
     - 300
     - all exact
   * - random input gaps, ``ent_ready`` low one cycle in four and for
       150 to 450 cycles now and then
     - 3 x 400
     - all exact, ``ent_data`` stable while stalled
   * - ``ring_full`` toggling, ``ent_ready`` low one cycle in eight
     - 3 x 400
     - all exact, 94.3 to 95.4 cycles per estimate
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

Remaining work
--------------

The unit is still well above the 18,000 cells planned for it. The second
stage is the larger of the two, because it also holds the filter, its
accumulators and the entry fields. The following steps remain, largest
first.

Two complex lanes instead of four would save about 12,000 cells, but not with
the present schedule. Every operation that uses three or four lanes would
take two cycles, which puts 44 lane cycles into the first stage and 68 into
the second, 112 in all against the 96 cycles of a block. The filter products
(the ten T terms, the four rnd(T inv_rho) rows and the eight scaling cycles)
take 44 of the 68, so they would have to be reordered or moved to fewer,
wider products first.

The two copies of the block state with their write and read muxes are now
the largest part. The operand muxes could be limited to the columns that each
stage actually reads, in the same way as the write paths. Keeping the filter
in the upper half instead of its own 768 flops was tried and gave about 4,500
more cells, because the upper half then has three more write paths, each with
a variable column.

Timing
------

The schedule and the cycle counts are those of the tables above (87.47
cycles per estimate back to back). The long paths were shortened without
moving any operation to another cycle:

- The lane combine (third lane cycle) and the R accumulation in the
  writeback are written as explicit carry-save trees (3:2 compressors) and
  one Kogge-Stone adder. Synthesis maps a sum of more than two terms to a
  carry-save tree with a ripple-carry final adder, whatever adder
  architecture it uses for two-term sums, and that final adder was the
  longest path of the unit (a 37-bit carry chain after the lane gating, then
  the rounding adder, then saturation and the write select).
- The rounding adds of the writeback are gone (rounding bias, see above).
  The R writeback is now gate, compress, add, saturate and select.
- The lane gating of the writeback uses the valid bit of each lane instead
  of a copy of the lane enables carried with the operation.
- The square root and the divider keep two radix-4 digits a cycle, with
  their trial differences formed by Kogge-Stone subtractors. The square root
  keeps 3 R + 1 and chooses the digit-3 trial of the second digit and the
  next 3 R + 1 among values formed from registered state, so a cycle holds
  the two trial subtractions in series and no other adder (before, the
  digit-3 trial needed two adds of its own in each digit).
- The pivot search reads registered comparisons of the norms (six flags in
  the first stage, one in the second) instead of three chained 32-bit
  comparisons, so a pivot is a small select of the flags and a 4:1 mux of
  the norms in front of the square root. The flags follow the norms with one
  cycle of delay, which never shows: the last norm writes of a step come
  several cycles before its pivot, the rho^2 add before the first pivot adds
  one value to every norm (at most 2^29 + 2^24, so no overflow) and keeps
  their order, and the second stage registers the order of the norms it
  takes. The last pivot of the second stage has one candidate.
- The norm downdate and the column update read their old values (the norms
  of columns step + 1 onwards, the column of the upper or lower half) when
  the operation is one cycle from its writeback, into 128 flops per stage for
  each. The writeback then subtracts from a flop with a prefix subtractor,
  and the step and column selects with their large fanout drive only the
  write enables. Nothing writes those entries between the two cycles. The
  downdate subtracts the ungated lane result, because it writes only lanes
  with a result.
- The R accumulator and the mu and T accumulators of the second stage are
  loaded with the rounding bias while the first term of a sum is one cycle
  from its writeback, so the writeback sums add the accumulator without the
  first-term select and its fanout.

A placement of the unit alone (global placement, wire estimates from
placement, ``repair_design`` and ``repair_timing``, against a 1,017 ps clock
with 30 ps uncertainty and 5 % late derate) gave these worst slacks, in ps.

.. list-table::
   :header-rows: 1

   * - adders mapped as
     - two revisions back
     - previous revision
     - this revision
   * - ripple carry (two-term sums)
     - -1,019
     - -672
     - not run
   * - Kogge-Stone (two-term sums)
     - -1,107
     - -646
     - not run
   * - Kogge-Stone, flops mapped with their register names
     - not run
     - -571
     - -376

The mapping with register names (``splitnets`` and ``rename -wire`` on the
flops before ``dfflibmap``) maps the same logic a little differently, so its
slacks compare only with each other. Total negative slack in that mapping
went from -1,100,000 to -618,000 ps.

The worst path of the previous revision was the pivot search: the step bit
of the first stage (about 500 loads, 300 to 400 ps of buffering), the three
chained comparisons, the norm select and the radicand mux into the square
root, -571 ps. Next were the norm downdate and the column update, which had
the step or column select, the subtraction, saturation and the write select
in one cycle. Those are now off the critical paths. Synthesis maps a carry
chain as ripple carry (majority gates in series) wherever its own delay
model, which has no wire or fanout delay, sees slack, even when the RTL
writes a prefix tree, so a path with a large fanout in front of an adder
still ends up with both.

The worst paths now, all in the Kogge-Stone mapping with register names:

- -376 ps, the lane issue cycle: the state of a stage, its buffering and the
  operation decode, the operand mux and the stage select in
  ``mdet_preproc``, then y_re + y_im (or x_re +- x_im, or -y_im) in the lane
  into its operand flops, mapped as ripple carry.
- -376 ps, the R writeback: the valid bit of a lane (290 ps of buffering),
  the lane gating, the carry-save tree, the final add (mapped as ripple
  carry), saturation and the write select into ``roff``.

The next steps are the operand selects of the issue cycle as registered
one-hot selects formed one cycle early from the sequencer's next state,
the lane pre-adds out of the issue cycle, and lane results that are zero
when not valid, so that the writeback needs no lane gating.
The clock is not yet met.
