Preprocessor
============

``mdet_preproc`` turns each channel estimate into one matrix entry. It runs
the sorted modified Gram-Schmidt of the specification on A = [H; rho I], the
condition estimate and split, and then either rounds Q1 into tree weights or
forms the linear MMSE filter. It is one microcoded engine: eight real
multipliers in four row lanes, one square root and one divider, driven by a
sequencer that keeps two blocks in flight. Each block lives in one of two
block slots from the cycle it is taken until its entry leaves, so its state
is held once and never copied. The older block has the lanes first, and the
younger block fills the cycles in which the older one waits for its square
root, its reciprocal or its divisions.

Structure
---------

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``mdet_preproc``
     - pin register, one-estimate input register, the two block slots, the
       sequencer with one context per slot, the issue arbiter, the central
       sum, the tail registers and the entry output
   * - ``mdet_preproc_lane``
     - one row lane: operand registers, two 17 x 21 multipliers, the combine
       adder with its bias, base or running-sum term, and the result
       register
   * - ``mdet_preproc_isqrt``
     - floor square root of 32 bits, 4 root bits (two radix-4 digits) a cycle
   * - ``mdet_preproc_idiv``
     - floor quotient, 25-bit dividend, 16-bit divisor, saturated to 20 or
       8 bits, 4 quotient bits (two radix-4 digits) a cycle

Lane l owns row l of the upper half (antenna row l) and sorted row l of the
lower half. It reads its operands from those two rows of the slot that it
serves, with a 4:1 select of the column, a 2:1 select of the row and a 2:1
select of the slot, and it writes its results back into the same two rows.
The other operands reach all lanes on three narrow buses: one entry of the
lower half (for T), row k of R (for the column update and the norm
downdate), and a scalar (the reciprocal, 1/rho, a scale or a threshold). No
lane reads another lane's rows.

Block state
-----------

A slot holds everything that a block needs from its estimate to its entry.
The lower half is kept in sorted row order: lower row s is row 4 + perm[s] of
A. In that order the lower half is always upper triangular with rho on the
diagonal of every unprocessed column, so at step k only lower rows 0 to k
can be nonzero in the columns still open, and only those are stored or
computed. A pivot swap exchanges columns k and j* of the upper half, of
lower rows 0 to k - 1 and of rows 0 to k - 1 of R, their norms and their
permutation entries, because swapping the permutation entries also exchanges
lower rows k and j*, which hold nothing but their rho diagonals.

.. list-table:: One slot
   :header-rows: 1

   * - register
     - bits
     - contents
   * - ``upper``
     - 16 x 32
     - rows 0 to 3 of A, then of Q1, 16-bit I and Q
   * - ``lower``
     - 6 x 32 + 4 x 16
     - entries (s, c) with c >= s of the lower half, then of Q2; the
       diagonal entries are real
   * - ``norm``
     - 4 x 32
     - column norms
   * - ``roff``, ``rdiag``
     - 6 x 32, 4 x 16
     - R above and on the diagonal
   * - ``r_acc``
     - 2 x 37
     - partial sum of an R entry (lower-row terms)
   * - ``above``
     - 6
     - registered comparisons of the norms for the pivot search
   * - ``perm``, ``rho``, ``rho_square``, ``inv``, ``modulation``, ``split``
     - 8, 12, 25, 20, 2, 3
     - permutation, rho, rho^2, reciprocal of the current step, header,
       split

The tail registers are held once for the whole unit, because only the older
block reaches its tail (the younger block is always at least one Gram-Schmidt
step behind). They are the filter (16 x 2 x 24 bits, holding T, then
rnd(T inv_rho, 12), then the filter coefficient), mu, the scales and the
lambdas of the four layers, 1/rho (``inv_rho``) and the lambda of a tree
block. The entry is read from the older slot and the tail registers.

Lanes
-----

A lane forms two real products a cycle. Every operation is one of these:

.. list-table::
   :header-rows: 1

   * - mode
     - products
     - result
   * - scale
     - x_re y, x_im y (y real)
     - both parts, each with its own bias
   * - real part
     - x_re y_re, x_im y_im
     - x_re y_re - x_im y_im, or + for conj(x) y
   * - imaginary part
     - x_re y_im, x_im y_re
     - x_re y_im + x_im y_re, or - for conj(x) y
   * - wide
     - x_hi y, x_lo y (24-bit real x in two 12-bit halves)
     - x_hi y 2^12 + x_lo y

|x|^2 is the real part of conj(x) x. A lane is pipelined in four cycles after
the issue decision: operand select into the operand registers, the two
multiplications, the combine (the two products and one more term in a
carry-save adder and one carry-propagate adder), and the writeback (shift,
round, saturate, write). An operation that reads a result can be decided in
the writeback cycle of its source, so dependent operations issue four cycles
apart. The third term of the combine is the rounding bias 2^11 (or 2^15 for
the filter scaling), the base of a norm downdate, or the lane's running sum.
The running sums (mu and T) have their own registers in the lane, apart from
the result register, so that operations of the other block can pass between
two terms of a sum.

The central sum adds the four lane results and one more term (rho^2 for the
initial norms, ``r_acc`` of the slot for an R entry) in the writeback cycle
and registers it. The next cycle rounds, saturates and writes the norm or the
R entry, so an operation that reads R can be decided five cycles after the
last term of the sum.

Micro-operations
----------------

The sequencer context of a slot walks through the fixed list below. Every
micro-operation occupies the lanes in its mask for one cycle and names the
slot, the columns, the mode and the writeback.

.. list-table::
   :header-rows: 1

   * - micro-operation
     - lanes
     - operands of lane l
     - writeback
   * - ``NORM`` j (j = 0 to 3)
     - 0 to 3
     - |upper(l, j)|^2
     - central: norm_j = sum + rho^2
   * - ``QU`` k
     - 0 to 3
     - upper(l, k) x inv, scale mode
     - upper(l, k) = sat16(rnd(., 12))
   * - ``QL`` k
     - 0 to k
     - lower(l, k) x inv
     - lower(l, k)
   * - ``RL`` k, j, part
     - 0 to k - 1
     - conj(lower(l, k)) lower(l, j)
     - central: r_acc = sum
   * - ``RU`` k, j, part
     - 0 to 3
     - conj(upper(l, k)) upper(l, j)
     - central: r_kj = sat16(rnd(sum + r_acc, 12))
   * - ``DOWN`` k
     - 0 to 2 - k
     - |r_k,k+1+l|^2 with base norm_k+1+l
     - norm = max(0, base - product)
   * - ``UU`` k, j, part
     - 0 to 3
     - upper(l, k) r_kj
     - upper(l, j) = sat16(base - rnd(., 12))
   * - ``UL`` k, j, part
     - 0 to k
     - lower(l, k) r_kj
     - lower(l, j)
   * - ``TAU``
     - 1 to 3
     - r_33 x tau_l, wide mode
     - split decision
   * - ``MU`` k (k = 0 to 3)
     - 0 to k
     - |lower(l, k)|^2, summed in the lane
     - after k = 3: mu of sorted row l
   * - ``T`` s, k, part (k = s to 3)
     - 0 to 3
     - conj(upper(l, k)) lower(s, k), summed in the lane
     - after k = 3: filter(perm[s], l) = sat16(rnd(., 12))
   * - ``G1`` i
     - 0 to 3
     - filter(i, l) x inv_rho, scale mode
     - filter(i, l) = rnd(., 12)
   * - ``G2`` i, part
     - 0 to 3
     - filter(i, l) x scale_i, wide mode
     - filter(i, l) = sat12(rnd(., 16))

The tree weights need no multiplication. The entry rounds them from the
upper half of the older slot on the way out: wI = sat12(rnd(qI, 2)) and
wQ = sat12(-rnd(qQ, 2)), written there as sat12((~qQ + 2) >> 2), because
-floor((v + 2) / 4) equals floor((~v + 2) / 4).

Besides the lane operations a context runs one chain per step: the pivot is
chosen from the registered comparisons (lowest index on a tie), the square
root of its norm is started, the root is written to rdiag[k] and starts the
reciprocal 2^24 / max(r_kk, 1), and the reciprocal ready, with every update
of the step before written back, performs the swap. The first ``QU`` is
decided in the same cycle. The square root and the divider skip the leading
digits that the size of their operand makes zero (a radicand below 2^24 or
2^16, a divisor of at least 2^9 or 2^13), so a typical root takes three or
four cycles and a reciprocal four or five, and both can start again in the
cycle in which they deliver.

Schedule
--------

Cycle 0 is the cycle in which a block is taken (the square root of nu << 8
starts then). The table gives the planned decision cycles of a block alone
in the unit, with the longest square roots and reciprocals. The lane
operations of a step come in the order in which their operands become ready,
and the updates of a step are decided in the cycles in which the norms are
being written and the next pivot, root and reciprocal are on their way.

.. list-table:: One block alone
   :header-rows: 1

   * - cycles
     - micro-operations
   * - 0, 5
     - take the estimate and start isqrt(nu << 8); rho, rho^2 and the lower
       diagonal written
   * - 2 to 5, 12
     - ``NORM`` 0 to 3, pivot k = 0 and its square root
   * - 17, 23
     - r_00 written and the reciprocal started; reciprocal ready, swap,
       ``QU`` 0
   * - 24, 27 to 32
     - ``QL`` 0; ``RU`` 0, j, part for j = 1 to 3
   * - 33 to 37, 37
     - ``UU`` 0 for columns 1 and 2 and the real part of 3; ``DOWN`` 0 as
       soon as r_03 is written
   * - 38 to 45
     - rest of ``UU`` 0, ``UL`` 0 (lane 0)
   * - 43, 54
     - pivot k = 1; reciprocal ready, swap, ``QU`` 1, then ``QL`` 1
   * - 59 to 66
     - ``RL`` 1 and ``RU`` 1 in pairs for columns 2 and 3
   * - 67 to 75, 71
     - ``UU`` 1 and ``UL`` 1; ``DOWN`` 1
   * - 77, 88
     - pivot k = 2; reciprocal ready, swap, ``QU`` 2, then ``QL`` 2
   * - 93 to 96, 101 to 105
     - ``RL`` 2 and ``RU`` 2 for column 3; ``DOWN`` 2, ``UU`` 2, ``UL`` 2
   * - 107, 112, 113
     - pivot k = 3, r_33 written, ``TAU``; ``MU`` 0 to 2 while the reciprocal
       runs
   * - 118, 119
     - ``QU`` 3, ``QL`` 3; the split is known
   * - 123
     - tree block: entry offered to the ring
   * - 123 to 129
     - linear block: ``MU`` 3, then ``T`` 0 to 3 (20 cycles, ends at 143)
   * - 128 to 152
     - linear block: the four scales 2^24 / mu and the four lambdas on the
       divider, in sorted-row order
   * - 144 to 147, 148 to 155
     - ``G1`` 0 to 3; ``G2`` of each layer once its scale is written
   * - 156
     - linear block: entry offered to the ring

1/rho is divided while the first reciprocal waits for its root, and the
lambda of a tree block is 1/rho shifted right by 8 bits (floor(2^24 / rho) /
2^8 is floor(2^16 / rho), and saturation agrees). With typical roots and
reciprocals (one digit pair fewer each) the four steps come about 8 cycles
sooner. The divider sets the end of a linear block: its eight tail divisions
take 24 cycles after the last mu.

Two blocks in flight
--------------------

Two contexts share the lanes, the square root, the divider and the central
sum. In every cycle the arbiter grants the older block its next
micro-operation if its lanes, and the unit it needs, are free, and then the
younger block if its micro-operation needs none of what the older one took.
A refused micro-operation is decided again in the next cycle. The square
root and the divider are granted to the older block first too, and the
younger block takes a new estimate only in a cycle in which it is granted the
square root. A running sum (``MU``, ``T``) is only ever formed by the older
block, and an R sum keeps its lower-row part in the slot's own ``r_acc``, so
no interleaving can mix two sums.

The lanes carry the work of a block in these lane cycles (the table counts
cycles of the four-lane group, a micro-operation on fewer lanes counting
whole):

.. list-table::
   :header-rows: 1

   * - part
     - tree block
     - linear block
   * - ``NORM``
     - 4
     - 4
   * - steps 0 to 3 (``Q``, ``R``, ``DOWN``, ``U``)
     - 50
     - 50
   * - ``TAU``
     - 1
     - 1
   * - ``MU``, ``T``, ``G1``, ``G2``
     -
     - 4 + 20 + 4 + 8
   * - total
     - 55
     - 91

The divider is busy for 2 x 6 + 4 x 6 cycles of a tree block and 4 x 6 +
6 + 4 x 6 + 4 x 3 for a linear block (66 at most), and the square root for
five roots of at most 5 cycles. A block's own dependency chain is about 123
cycles (tree) or 156 cycles (linear), so back to back two blocks always
overlap: the next block is taken once the older one leaves its slot, which
is as soon as its entry has gone to the ring, and the younger block has by
then run its norms and first steps in the cycles that the older block left
free.

.. list-table:: Planned rate, estimates back to back
   :header-rows: 1

   * - traffic
     - bound
     - cycles per estimate
   * - tree blocks only
     - chain of 123 cycles over two slots, lanes 55
     - about 65 to 75
   * - mixed splits (the workload mix, 40% linear)
     - lanes 0.4 x 91 + 0.6 x 55 = 69
     - about 80
   * - linear blocks only
     - lanes 91 per block
     - about 92 to 100

The linear rate is the tightest: 91 of the 96 cycles are lane cycles, and
the rate holds only if the younger block fills nearly every cycle in which
the older one waits. The unit bench measures all three against 96.

Back-pressure
-------------

A finished block offers its entry on ``ent_valid`` straight from its slot and
the tail registers and holds it until the ring takes it (``ent_ready``). Its
slot stays occupied while it waits, so the younger block runs on, but no new
estimate is taken: the input register stays full, and ``chan_ready`` falls
(as it does while ``ring_full`` is high). Once the younger block reaches its
tail it waits as well, at its first tail micro-operation, because the tail
registers still hold the entry on offer. Nothing is lost, and every
micro-operation that was refused is decided again when the entry has gone.
Entries leave in estimate order.

Reset
-----

A reset of the core (``rst_n`` low) clears the slot valid bits, the
contexts, the lane valid bits, the square root, the divider and the input
register, so any block in flight is dropped and ``ent_valid`` and
``chan_ready`` are low from the first reset cycle. The block state itself has
no reset. It is only read under a valid slot, and every register of it is
written before it is read in a new block. After the reset the first estimate
is taken as from an idle unit.

Product count
-------------

The counts below are real multiplications that contribute to a result,
counted as four for a full complex product.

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
without zero skipping would issue them. At eight multiplications a cycle the
574 issued products need 72 cycles. The lanes issue 91 group cycles, because
the lower rows (which only lanes 0 to k hold at step k) leave the other lanes
idle in their micro-operations, and the real diagonal of the lower half is
multiplied as a complex value.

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

Planned, from the cycle in which the header beat is accepted to the cycle in
which the entry moves to the ring, with nothing else in flight and
``ent_ready`` high: about 126 cycles for a tree block and about 159 for a
linear block with the longest roots and reciprocals, and about 8 fewer with
typical ones. The interface description allows 128 and 151 (its lead times
of 169 and 192 cycles less the 41 cycles from the entry to the first LLR
beat), so the typical case meets both and the worst case of a linear block
does not. The top-level bench (``+test=splits``) checks this.

Clock gating
------------

``idle`` is high when the pin register and the estimate register are empty,
no slot holds a block and no lane result is in flight. The square root and the
divider only run for a context that waits for them. Every flop of the unit
loads only under an enable that is then low, so with ``idle`` high and
``chan_valid`` low nothing changes. The thresholds are sampled when the
``TAU`` products issue and ``full_tree`` when they are written back, so both
must be held while blocks are in flight.

Verification
------------

A unit testbench (Verilator, ``tb/mdet_preproc_tb.sv``) drives
``mdet_preproc`` with estimates and expected entries that
``model/gen_preproc_cases.py`` writes from the reference model into
``tests/cases/``, and compares every entry bit by bit. Its runs cover
estimates back to back with ``ent_ready`` high (mixed splits, linear blocks
only, tree blocks only, each measured in cycles per estimate), random input
gaps, ``ent_ready`` low for long and short stretches, ``ring_full``
toggling, a reset in mid-traffic and one deliberately corrupted expected
entry, which must fail its run.

Size and timing
---------------

The unit's budget is 25,000 synthesized cells (the plan's 18,000), counted
as the physical plan counts cells per unit, and the clock of 1.01725 ns at the
slow corner. The operand selects are registered from the issue decision and
narrow (see Lanes), every writeback has one carry-propagate add at most, and
the central sum takes a cycle of its own before its rounding.

Single-engine revision
----------------------

A revision with one engine in place of the two stages was built and checked
on branch commits a78e3da (RTL, unit bench and case generator) and
14f142b (its plan, the earlier version of this document). It has four row
lanes of two 17 x 21 multipliers each (eight in all), one square root and one
divider, and two block slots, each walked through its micro-operations by its
own sequencer context, with the older block served first. Every lane reads
its operands from its own upper and lower row with a 4:1 column, 2:1 row and
2:1 slot select, plus three narrow buses (one lower entry, row k of R, one
scalar). The square root and the divider skip leading zero digit pairs. It is
bit-exact with the reference model on every unit case, but it is too slow
for the interface, so this branch keeps the two-stage unit above.

.. list-table:: Unit bench, single-engine revision (commit a78e3da)
   :header-rows: 1

   * - run
     - single engine
     - two stages (this RTL)
   * - mixed splits back to back (``preproc_mixed``, 104 of 300 linear)
     - 94.06 cycles per estimate
     - 81.95
   * - linear blocks only (``preproc_linear``)
     - 119.69
     - 96.94
   * - tree blocks only (``preproc_tree``)
     - 81.84
     - 73.95
   * - one estimate at a time, header beat to entry taken, tree block
     - 142 cycles at most
     - 129
   * - the same, linear block
     - 191 cycles at most
     - 152

The bench counts one cycle more than the interface description (from the
cycle of the header handshake to the cycle of the entry handshake), so the
interface allows 129 and 152 here. In the top-level bench
(``signoff run signoff/mdet.toml --only design,bench``, run ``so_bench``) the
single engine passed nine of the ten runs, with ``cycles_per_vector`` 8 and
``latency_cycles`` 41 in the sustained workload, and failed ``splits``: the
first linear block's first LLR beat left 227 cycles after its header,
against the limit of 192.

A linear block alone was traced cycle by cycle. Its pivots are decided 12,
47, 84 and 116 cycles after the take, so a Gram-Schmidt step takes about 35
cycles, against about 30 in the two-stage unit. The product bursts of a step
are longer with half the multipliers, and the update of the lower rows
occupies all four lanes for operations that only lanes 0 to k use. After the
last q column (cycle 132) the tail needs 20 cycles of T, 4 of the first and 8
of the second filter product on the lanes, and 4 scales and 4 lambdas on the
one divider (36 cycles, started only once mu is known), so the entry is
offered at cycle 183. The eight multipliers are busy for about 91 cycles of
four-lane groups per linear block, which bounds linear traffic near
92 cycles per estimate even with perfect filling, and the refusals between
the two contexts add the rest of the 119.69.

The project's synthesis (``make -f flow/Makefile floorplan OUT=build/syn``,
cells by unit from ``reports/units_synth.txt``, counted as in the physical
plan) gave 78,468 cells and 6,213 flops for the single engine, against
83,989 for the two-stage unit, and 155,146 cells for the whole design. Most
of the unit is still selection: every block entry of both slots is written
from the load, the swap, the lane writeback with a variable column and the
central sum, and the entry output selects between the slots and rounds the
tree weights. It was not placed.

The causes that remain, largest first: a single divider for the eight
divisions of the linear tail, the linear tail's 32 lane cycles after the
last q column, lower-row micro-operations that hold all four lanes, and a
few cycles per step between the reciprocal and the first q, and between the
last R sum and the norm downdate.
