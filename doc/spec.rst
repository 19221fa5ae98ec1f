mdet specification
==================

``mdet`` is a soft-output 4x4 MIMO detector for one 100 MHz carrier of a 5G NR
handset modem. It takes one received vector of four antennas every 8 cycles of
a 983.04 MHz clock and returns its bits as 6-bit max-log LLRs. A channel
estimate arrives for every resource block. The preprocessor turns it into a
sorted MMSE QR decomposition, a condition estimate and a split, and stores the
result in a ring of 64 matrix entries. Each vector waits in the vector buffer
until its block's entry is stored, is rotated by the unitary factor (or by the
MMSE filter), runs through the K-best tree engine and leaves on the east edge.

The block is one flat level in ASAP7 with ten SRAM macros. The algorithm
follows Kim and Shanbhag, "An energy-efficient MIMO detector architecture"
(condition-driven reduced-dimension detection, section 2) and Amiri et al.,
"Reduced complexity soft MMSE MIMO detector architecture" (MMSE soft output,
section 3). Ports and registers are specified in the interface description
(``interface.rst``); this document gives the arithmetic, the data flow and the
physical plan.

.. contents::
   :local:

Data flow
---------

.. code-block:: text

   sym_* --> vec_buf (4 x 256x128) ---------+
                                            v
   chan_* --> preproc --> mat_ring ----> dispatch --> rotate --> tree --> llr --> llr_buf --> llr_out --> llr_*
              (QR, split)  (4 x 64x256)                (8 mult)  (K-best)        (2 x 128x64)  (skid)

   ring_* <--> ring_node (ring_clk) <== mailbox ==> regs (clk)

A vector is accepted into the input register of ``mdet_vec_buf``. Vectors pair
with channel estimates in arrival order: the first block of vectors uses the
first estimate, and bit 112 of a symbol beat closes a block. The dispatcher
starts an 8-cycle frame once a vector and the matrix entry of its block are
both available, the previous frame has ended and the LLR buffer has room for
every beat in flight plus the frame's own. The rotation forms the rotated
vector bottom layer first, the tree engine searches it (or passes a linear
vector through), and the LLR unit writes 1 to 4 beats into the LLR buffer,
which is bypassed when it is empty.

Number formats
--------------

All values are two's complement integers. A format QI.F is a signed value with
F fractional bits, so the real value is the integer divided by 2^F.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - format
     - note
   * - received sample y (I or Q)
     - 14
     - integer
     - y-units
   * - channel entry h (I or Q)
     - 12
     - Q1.10
     -
   * - noise term nu (header)
     - 16
     - unsigned Q0.16
     - nu = rho^2, the MMSE regularisation in channel units
   * - preprocessor matrix values (A, Q, R)
     - 16
     - Q3.12
     - diagonal of R unsigned
   * - norms
     - 40
     - unsigned Q.24
     -
   * - reciprocals (inverse of r, rho, mu)
     - 20
     - unsigned Q.12
     - saturated to 2^20 - 1
   * - rotation weights W, tree blocks
     - 12
     - Q1.10
     -
   * - rotation weights W, linear blocks
     - 12
     - Q3.8
     -
   * - rotated vector y~ or estimate x^
     - 16
     - integer
     - y-units, saturated
   * - path metric
     - 16
     - unsigned
     - never overflows, since eight increments of at most 4095 fit
   * - LLR
     - 6
     - integer
     - saturated to +-31

The constellation step U (y-units per unit of the integer grid) depends on the
modulation: U = 2^(10-m) with m = 0 (QPSK), 1 (16-QAM), 2 (64-QAM), 3
(256-QAM). A transmitted layer carries s = sI + j sQ with sI and sQ odd
integers in [-(L-1), L-1], L = 2, 4, 8, 16 levels, and an ideal received
sample is y = sum over layers of h * s * U.

Operators
~~~~~~~~~

These operators define every rounding in the design. Sums of products are
formed exactly, so the order of accumulation is free.

``rnd(x, n)``
   floor((x + 2^(n-1)) / 2^n), rounding half up, for n >= 1.
``satN(x)``
   x limited to [-2^(N-1), 2^(N-1) - 1].
``usatN(x)``
   x limited to [0, 2^N - 1].
``isqrt(x)``
   floor(sqrt(x)) for x >= 0.
``idiv(a, b)``
   floor(a / b) for a >= 0 and b >= 1.

Constellation mapping
~~~~~~~~~~~~~~~~~~~~~

Bits map to levels as in 3GPP TS 38.211, section 5.1. Even bits b0, b2, ...
select the I level and odd bits b1, b3, ... the Q level:

.. list-table::
   :header-rows: 1

   * - modulation
     - I level (Q alike with b1, b3, b5, b7)
   * - QPSK
     - (1 - 2 b0)
   * - 16-QAM
     - (1 - 2 b0) (2 - (1 - 2 b2))
   * - 64-QAM
     - (1 - 2 b0) (4 - (1 - 2 b2) (2 - (1 - 2 b4)))
   * - 256-QAM
     - (1 - 2 b0) (8 - (1 - 2 b2) (4 - (1 - 2 b4) (2 - (1 - 2 b6))))

Preprocessor
------------

The preprocessor works on the augmented 8 x 4 complex matrix A = [H; rho I]
in Q3.12. Rows 0 to 3 hold h << 2, and row 4 + i holds rho in column i (real).
The permutation starts as the identity, and rho = max(1, isqrt(nu << 8)).

Sorted modified Gram-Schmidt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The initial norms are norm_j = sum over the eight rows of aI^2 + aQ^2 (exact,
Q.24). Then, for k = 0 to 3:

1. Pick j* >= k with the largest norm_j (the lowest j on a tie). Swap columns
   k and j* of A, their norms, their permutation entries and the entries
   r_i,k and r_i,j* already found (i < k).
2. r_kk = usat16(isqrt(norm_k)) and inv = usat20(idiv(2^24, max(r_kk, 1))).
3. q_ik = sat16(rnd(a_ik * inv, 12)) for both parts of all eight rows.
4. For each j > k: r_kj = sat16(rnd(sum_i conj(q_ik) a_ij, 12)), per part
   (re = sum qI aI + qQ aQ, im = sum qI aQ - qQ aI).
5. For each j > k and each row: a_ij = sat16(a_ij - rnd(q_ik r_kj, 12)), with
   the complex product rounded per part (re = qI rI - qQ rQ, im = qI rQ + qQ rI).
6. For each j > k: norm_j = max(0, norm_j - (r_kj,I^2 + r_kj,Q^2)).

Sorted layer k holds transmit layer perm[k]. The diagonal of R usually falls
from top to bottom, so the weakest layers sit at the bottom, where the tree
starts.

Condition estimate and split
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

C = r_00 / r_33 is compared without a divider: C >= tau is
``r_00 * 256 >= tau * r_33`` with the 16-bit Q8.8 thresholds of the register
file. For QPSK and 16-QAM:

.. list-table::
   :header-rows: 1

   * - condition
     - split code
     - detection
   * - C < tau1
     - 0
     - linear MMSE
   * - tau1 <= C < tau2
     - 1
     - tree on sorted layer 3, decision feedback on layers 2 to 0
   * - tau2 <= C < tau3
     - 2
     - tree on layers 3 and 2
   * - C >= tau3, full tree off
     - 3
     - tree on layers 3 to 1
   * - C >= tau3, full tree on
     - 4
     - tree on all four layers

The first row that holds gives the split, so the thresholds need not be in
order. 64-QAM and 256-QAM always take split 0.

Tree blocks
~~~~~~~~~~~

The rotation weights are Q1^H: w_kr = conj(q_rk) in Q1.10, with
wI = sat12(rnd(qI_rk, 2)) and wQ = sat12(-rnd(qQ_rk, 2)). The LLR scale is
lambda = usat8(max(1, idiv(2^16, rho))) for all four layers.

Linear blocks
~~~~~~~~~~~~~

With the sort, [H; rho I] P = Q R, so Q2 = rho P R^-1 and the MMSE filter
Q2 Q1^H / rho needs no inversion and is already in transmit-layer order.
Linear blocks therefore store the identity permutation. For transmit layer i
and antenna r:

- T_ir = sat16(rnd(sum_k q_4+i,k conj(q_rk), 12)), per part.
- mu_i = min(4096, max(1, 4096 - rnd(sum_k |q_4+i,k|^2, 12))), the MMSE
  bias 1 - |row i of Q2|^2 in Q.12.
- inv_rho = usat20(idiv(2^24, rho)) and scale_i = usat20(idiv(2^24, mu_i)).
- g_ir = sat12(rnd(rnd(T_ir * inv_rho, 12) * scale_i, 16)), per part, in Q3.8.
  The intermediate values are exact.
- lambda_i = usat8(idiv(16 mu_i, max(1, 4096 - mu_i))), which is 16 times the
  post-filter SINR.

So the filter G = diag(1/mu) Q2 Q1^H / rho gives an unbiased estimate.

Schedule
~~~~~~~~

The preprocessor must accept one estimate every 96 cycles (a block of 12
vectors at 8 cycles each). It keeps two blocks in flight in two stages: the
first takes the header, the norms and steps k = 0 and 1, the second steps
k = 2 and 3, the split and either the tree fields or the filter. The
cycle-by-cycle schedule and its product count are in `Preprocessor schedule`_.

Matrix entry
------------

The preprocessor hands each entry to the ring as a 1,024-bit word
(``ent_data``). Bits 684:0 carry the fields below, and bits 1023:685 are zero.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 383:0
     - W: element (k, r) at 24 (4k + r) + 23 : 24 (4k + r), I in the low 12 bits
   * - 447:384
     - diagonal r_kk, k = 0 to 3, unsigned 16 bits each, k = 0 lowest
   * - 639:448
     - off-diagonals (0,1), (0,2), (0,3), (1,2), (1,3), (2,3), 32 bits each,
       I in the low 16 bits
   * - 671:640
     - lambda_k, 8 bits each, k = 0 lowest
   * - 679:672
     - perm[k], 2 bits each
   * - 681:680
     - modulation (0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM)
   * - 684:682
     - split code

Linear blocks hold zero in the R fields.

The ring keeps the 685 bits in its four 64x256 macros, numbered 0 to 3 from
west to east along the north edge. The west pair (macros 0 and 1) holds what
the rotation and the dispatcher take straight from the macro outputs: the
weights, the modulation and the split. The east pair (macros 2 and 3) sits
nearest the tree engine and holds R, lambda and perm, which pass through the
rotation's entry register to the tree and then to the LLR unit. Each macro
word holds its pieces from bit 0 up. The bits above them (339 in all) are
written as zeros and never read.

.. list-table::
   :header-rows: 1

   * - macro
     - word bits
     - entry bits
     - fields
   * - 0
     - 191:0
     - 191:0
     - W, rows k = 0 and 1
   * - 0
     - 196:192
     - 684:680
     - modulation, split code
   * - 0
     - 255:197
     -
     - unused
   * - 1
     - 191:0
     - 383:192
     - W, rows k = 2 and 3
   * - 1
     - 255:192
     -
     - unused
   * - 2
     - 159:0
     - 543:384
     - diagonal r_kk, off-diagonals (0,1), (0,2), (0,3)
   * - 2
     - 255:160
     -
     - unused
   * - 3
     - 135:0
     - 679:544
     - off-diagonals (1,2), (1,3), (2,3), lambda_k, perm[k]
   * - 3
     - 255:136
     -
     - unused

The ring's read port (``ent_data_out``) returns the fields in the entry's
order, so the dispatcher, the rotation and the tree read the bits of the first
table. For example, the modulation leaves macro 0 on word bits 193:192 and
reaches the dispatcher as ``ent_data_out[681:680]``.

Rotation
--------

For each sorted layer k, y~_k = rnd(sum_r w_kr y_r, n), with n = 10 for tree
blocks and n = 8 for linear blocks, each part then saturated to 16 bits. The
products are complex (re = wI yI - wQ yQ, im = wI yQ + wQ yI). Eight 12 x 14
multipliers form one part of one layer per cycle, so a vector takes eight
cycles, and layer 3 comes first. For a linear block y~_k is the estimate of
transmit layer k in y-units.

Tree search
-----------

The real-valued tree has eight levels, two for each sorted layer, from the
bottom: level 2(3 - k) is the I part of layer k and level 2(3 - k) + 1 its Q
part. The target of a level for one survivor is

.. code-block:: text

   E = (y~_k << (2 + m)) - sum over j > k of (r_kj x_j)

in R's units, where x_j is the survivor's decided symbol of layer j (odd
integers) and the products are taken per part: the I level subtracts
rI sI - rQ sQ and the Q level rI sQ + rQ sI. E is exact. The distance of
child s is D = |E - r_kk s| and its increment is min(D >> 4, 4095).

Children are ranked by D, and on equal D the higher symbol ranks first. A
target exactly between two symbols therefore enumerates the higher one first.
The tie-break revision (ECO 2) ranks the lower one first instead, and its
merge orders siblings of equal metric by symbol (tree description, section
Tie rule).

A search level expands each valid survivor into all its children (L = 2 or 4)
with metric PD + increment, and keeps the K candidates that are smallest by
(metric, parent index, child rank). The new survivors are numbered in that
order. At the first level there is one parent with metric zero, so fewer than
K candidates can survive, and the rest are invalid until enough exist.

A decision-feedback level keeps only rank 0 of each valid survivor, which
keeps its index. The split code gives the searched levels: split n (1 to 4)
searches levels 0 to 2n - 1 and feeds back the rest. Linear vectors pass
through their context unchanged, so every split has the same latency.

The loop has three stages (child enumeration, K-best merge, survivor
reselection and the next target) and three vectors interleaved, so a vector
takes 8 x 3 = 24 cycles and one leaves every 8 cycles. A context frees
exactly when the third next vector needs it. K is a parameter of the top,
planned at 5 and allowed from 4 to 6, and does not change the throughput.
It is set to 4, because every K places far above the planned 50,000 cells
and K = 4 comes nearest (see runs/k_choice.rst).

LLR computation
---------------

Tree vectors
~~~~~~~~~~~~

For every bit of every layer, d1 is the smallest metric among valid survivors
with the bit at 1 and d0 with it at 0. Then

.. code-block:: text

   LLR = sat(rnd((d1 - d0) * lambda_k, 11), +-31)

and a bit with no counter-hypothesis gets +31 when every survivor has it at 0
and -31 when every survivor has it at 1. A positive LLR favours 0.

Linear vectors
~~~~~~~~~~~~~~

For the I part (Q alike) of transmit layer i, z = y~_i << m and the distance
to level s is |z - 1024 s|. For each bit, d1 and d0 are the smallest distances
over the levels with that bit at 1 and 0, and

.. code-block:: text

   LLR = sat(rnd((d1 - d0) * lambda_i, 13), +-31)

Packing
~~~~~~~

LLRs leave in transmit-layer order (sorted layer k is transmit layer perm[k]),
and within a layer in bit order b0, b1, .... LLR n of a vector (n = q i + b,
q bits per symbol) goes to beat n / 8, slot n mod 8, at llr_data bits
6 slot + 5 : 6 slot. QPSK takes 1 beat, 16-QAM 2, 64-QAM 3 and 256-QAM 4, and
``llr_last`` marks the last beat of each vector.

Buffers and back-pressure
-------------------------

- The vector buffer holds 1,024 vectors: vector n of the stream goes to bank
  n mod 4, at address (n / 4) mod 256. When it is empty a vector passes
  straight from the input register to the dispatcher. ``sym_ready`` falls
  when 1,025 vectors are held.
- The matrix ring holds 64 entries. An entry is freed when the last vector of
  its block has been read. Channel beats pass through a pin register on the
  free clock, which holds one beat while the preprocessor cannot take it.
  ``chan_ready`` falls when that register holds a beat and the one-estimate
  input register of the preprocessor is full or the ring is full, so the two
  west ports cannot hold each other up.
- The LLR buffer holds 256 beats (beat n at macro n mod 2, address
  (n / 2) mod 128). The dispatcher starts a frame only while the buffer has
  room for every beat in flight plus the new frame's, so it never overflows.
  When it is empty a beat passes straight to the output stage.
- The output stage is an output register and one skid entry. ``llr_ready``
  drives only their hold enables, so the decision made 660 ps into the cycle
  reaches about 100 flops through two buffer levels. In the credit revisions
  (ECO 1) ``llr_ready`` enters only one flop at the pin, and a 4-bit credit
  count gates ``llr_valid`` (interface description, section LLR credits).
- The SRAMs are single-port (the LLR buffer's are 1R1W). A write that meets a
  read on one bank waits one cycle.

Latency
-------

Latency runs from the cycle in which a vector is accepted to its last LLR
beat, with the matrices stored, vectors at least 8 cycles apart and no
back-pressure. The limit is 45 cycles, and this table is kept for every
modulation and every pipeline change.

.. list-table::
   :header-rows: 1

   * - step
     - QPSK
     - 16-QAM
     - 64-QAM
     - 256-QAM
   * - input register, buffer bypass and frame decision, then pop (to ``rot_start``)
     - 2
     - 2
     - 2
     - 2
   * - entry read and weight register, multipliers and adders (to layer 3 of y~)
     - 6
     - 6
     - 6
     - 6
   * - wait for the loop phase (at most)
     - 2
     - 2
     - 2
     - 2
   * - root load and loop, 8 passes of 3 (to ``srv_valid``)
     - 25
     - 25
     - 25
     - 25
   * - LLR, scaling and reordering (to the first beat)
     - 4
     - 4
     - 4
     - 4
   * - LLR buffer bypass and output register (to ``llr_valid``)
     - 1
     - 1
     - 1
     - 1
   * - remaining beats
     - 0
     - 1
     - 2
     - 3
   * - total (at most)
     - 40
     - 41
     - 42
     - 43

The frame decision is registered before the pop and the entry read, because
through the bypass the input register would otherwise reach the SRAM address
pins of the matrix ring in the same cycle. So ``rot_start`` comes with the
entry read, a cycle ahead of the entry, which is the extra cycle of the
rotation's row. The sustained workload of the testbench, which mixes every
split and modulation at one vector per 8 cycles, measured 41 cycles at most.

The measured figure is in the README, from the sustained workload.

Clocks, resets and test
-----------------------

``clk`` (1.01725 ns) drives everything but the ring node, which runs on
``ring_clk`` (10 ns, asynchronous). Each reset is asserted asynchronously and
released through ``mdet_reset_sync``, two DFFASRHQNx1 flops that stay off the
scan chains and that ``test_mode`` bypasses. The synchronizer's output falls
as soon as its pin does and rises on the second edge of its clock after the
pin rises. There are three of them: the core reset in ``clk``, and the ring
reset once in ``ring_clk`` and once in ``clk``.

The synchronizer output can fall anywhere in a cycle, so it is never used
synchronously. Each one passes two ordinary flops in its own clock first, a
shared first stage and then a registered copy for each user: every unit (the
preprocessor one for its control and one for each of its two stages, its
square root, its divider and its four lanes), the clock-gate enables, the
register file and the port gates on ``clk``, and the
ring node and the core half of the mailbox for the ring reset. A flop that
took the falling edge straight from the synchronizer could see it inside its
setup window. The register file could then take half of a write and reset the
other half, leaving TAU2 at neither its old nor its new value, and the
mailbox could answer "refused" for an access that it had in fact made. With
the two flops every synchronous user sees the reset change on a clock edge,
and a first stage that goes metastable has a cycle to settle.

The core reset therefore runs as follows, counting rising edges of ``clk``
from the change of ``rst_n``:

- ``sym_ready``, ``chan_ready`` and ``llr_valid`` are gated by the
  synchronizer output itself, so they fall as soon as ``rst_n`` does.
- The units keep running for two edges. They take their reset values on the
  third edge after the fall, and from that edge on the mailbox refuses every
  access. An access made on the first or second edge is answered as made, and
  the reset then clears what it wrote.
- After ``rst_n`` rises, the units take their reset values up to and
  including the fourth edge. That edge ends the core reset.
- The port gates also take the registered copy, so the handshakes stay low
  until the fourth edge and can rise right after it. The first transfer can
  move on the fifth edge, and the mailbox makes accesses from the fifth edge
  on.

The ring reset runs the same way in each of its clocks. ``ring_out_valid``
falls as soon as ``ring_rst_n`` does. The ring node takes its reset values from
the third ``ring_clk`` edge after the fall up to the fourth edge after the
rise, so the first byte of a new frame can be taken on the fifth edge. The
core half of the mailbox is in reset from the third ``clk`` edge after the
fall to the fourth after the rise, so it enters reset well before the node.

The registered copies also keep the fan-out of each reset net small, and
every copy stays low for at least two edges, so every unit gets an open edge
while its copy is low. Each copy is ORed into its unit's clock-gate enable, so
idle units still see the reset. All flops apart from the synchronizers reset
synchronously, because ASAP7 scan flops have no clear. The port-level view of
both resets, including what the west senders must do after a core reset, is
in the interface description, section Resets.

A core reset alone empties every buffer and pipeline, returns the registers to
their defaults and drops the west and east handshakes. A ring reset alone
drops the ring frame in flight and leaves the core and its registers as they
were. The core half of the mailbox is reset by the ring reset, not by
``rst_n``, and alone decides whether an access is refused. While the core is
in reset it refuses every access.

Every unit sits behind a coarse clock gate (``mdet_clock_gate``, an ICG cell)
whose test enable is ``scan_en`` or ``test_mode``. After the clock tree an
ICG's clock pin is earlier than the registers behind it, so its enable has
less time than an ordinary path. Every enable therefore comes from flops
through a gate or two, and no port reaches one. The registers that sample a
valid from outside their unit run on the free clock: the vector buffer's input
register, the channel pin register in front of the preprocessor, and the flop
in the matrix ring that registers ``ent_valid``. The preprocessor's enable
takes a registered copy of its idle flag, ORed with the channel beat of this
cycle and of the last, because the unit can leave idle only on such a beat.
Scan is full apart from the reset synchronizers: every other ``clk`` flop is on
chains 0 to 7 and every ``ring_clk`` flop on chain 8, so no chain mixes clocks.

Unit boundaries
---------------

Every unit runs on ``clk`` behind its clock gate and resets synchronously on
``rst_n`` (the synchronized core reset, low active), unless noted.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
     - protocol
   * - vec_buf
     - dispatch
     - ``vec_valid``, ``vec_data[112:0]``, ``vec_pop``
     - head of the vector FIFO, popped in the cycle of ``vec_pop``
   * - preproc
     - mat_ring
     - ``ent_valid``, ``ent_data[1023:0]``, ``ent_ready``
     - valid/ready, one entry per transfer; ``ent_ready`` rises at the earliest one cycle after ``ent_valid``, which must hold until the transfer
   * - mat_ring
     - preproc
     - ``ring_full``
     - 64 entries stored
   * - mat_ring
     - dispatch
     - ``ent_avail``, ``ent_read``, ``ent_data_out[684:0]``, ``ent_release``
     - ``ent_read`` reads the head entry, data one cycle later; ``ent_release`` frees it
   * - dispatch
     - rotate
     - ``rot_start``, ``rot_vec[111:0]``, ``rot_entry[684:0]``
     - one pulse per frame, one cycle ahead of the vector and the entry
   * - rotate
     - tree
     - ``tree_start``, ``tree_entry[684:384]``, ``yt_valid``, ``yt_layer[1:0]``, ``yt_re[15:0]``, ``yt_im[15:0]``
     - start with the entry fields, then four layers, layer 3 first
   * - tree
     - llr
     - ``srv_valid``, ``srv_metric[K*16-1:0]``, ``srv_symbol[K*24-1:0]``, ``srv_live[K-1:0]``, ``srv_estimate[127:0]``, ``srv_params[44:0]``
     - one pulse per vector; symbols 3 bits per real level, I of layer k at 6k; estimates y~ of layers 0 to 3 for linear vectors
   * - llr
     - llr_buf
     - ``beat_valid``, ``beat_data[47:0]``, ``beat_last``
     - one beat per cycle, no back-pressure
   * - llr_buf
     - dispatch
     - ``buf_free[8:0]``
     - free beats
   * - llr_buf
     - llr_out
     - ``out_valid``, ``out_data[48:0]``, ``out_take``
     - pull interface of the skid stage
   * - ring_node
     - regs
     - ``mb_req_toggle``, ``mb_write``, ``mb_addr[6:0]``, ``mb_wdata[7:0]``; ``mb_ack_toggle``, ``mb_rdata[7:0]``, ``mb_status[1:0]``
     - toggle mailbox, data held stable while a request is open

``srv_params`` packs lambda (31:0), perm (39:32), modulation (41:40) and split
(44:42) as in the entry.

Preprocessor schedule
---------------------

The cycle-by-cycle schedule, the product count and the unit's size are in
the preprocessor description (``preproc.rst``). The tree loop's gate-level
budget is in the tree engine description (``tree.rst``).

Floorplan
---------

The die is a 1.5:1 rectangle at 46% utilization of standard cells and macros.
See the floorplan section of the physical plan, ``physical.rst``.
