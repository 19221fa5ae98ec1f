mdet verification
=================

The detector is checked at its ports against a bit-exact reference model.
The model turns each channel estimate into a matrix entry and each received
vector into LLR beats, exactly as the mdet specification defines the
arithmetic. A generator writes streams of estimates, vectors and expected
beats into ``tests/cases/``, and the testbench ``mdet_tb`` drives them into
``mdet`` and compares every beat that leaves, in order, with the model's.
Nothing in the testbench looks inside the design, so the same runs serve the
RTL and every netlist.

Reference model
---------------

``model/mdet_model.py`` is plain Python on integers. It covers the whole
detector at the default ``K = 5``:

- the preprocessor: sorted modified Gram-Schmidt on [H; rho I], the condition
  estimate and the split against TAU1 to TAU3 and the full-tree bit, the tree
  weights and lambda, or the MMSE filter, mu and lambda of a linear block;
- the matrix entry with its 1,024-bit packing;
- the rotation with its rounding and 16-bit saturation;
- the K-best search over the real-valued tree, with ordered children, the
  merge order (metric, parent index, child rank) and decision feedback;
- the max-log LLRs of tree and linear vectors, clipping to +-31, and the
  packing into 48-bit beats in transmit-layer order.

Every rounding uses the operators of the specification (``rnd``, ``sat``,
``usat``, ``isqrt``, ``idiv``). Two points are read the way we believe the
specification means them, and the RTL must agree. A decision-feedback level
adds the increment of the kept child to the survivor's metric, the same as a
search level does. Invalid survivors never contribute to d0 or d1, so a bit
that every valid survivor shares gets +31 or -31.

The model prints its intermediate values for debugging. Run on its own, it
traces one random vector through the entry fields, y~, the survivors of every
level and the LLRs::

   python3 model/mdet_model.py --mod 1 --seed 3

and ``model/gen_cases.py --dump DIR`` writes the same trace for every vector of
every case set.

Before any RTL existed we checked that the model recovers what was sent. In
noiseless blocks with well-conditioned channels, the hard decisions of every
split (tree and linear) at every modulation give no bit errors. The only
errors in noiseless blocks come from 64-QAM and 256-QAM on channels with a
condition estimate of 8 or more, where the Q3.8 filter saturates, which is
the specified behaviour.

Cases
-----

``model/gen_cases.py`` writes every file from fixed seeds, so running it again
gives the same files. Channel entries are Q1.10 and a vector is
y = sum of h s U plus Gaussian noise, rounded and clipped to 14 bits, with
U = 2^(10-m). The noise term nu in each header matches the noise that was
added. To reach a given split, the generator draws channels with unequal
column gains and keeps the first one whose split, computed by the model with
the case set's thresholds, is the one wanted.

.. list-table::
   :header-rows: 1

   * - case set
     - blocks
     - vectors
     - beats
     - contents
   * - ``mixed``
     - 41
     - 481
     - 916
     - 12-vector blocks cycling through splits 0 to 3 at QPSK and 16-QAM,
       64-QAM and 256-QAM; 256-QAM first and last
   * - ``fresh``
     - 6
     - 36
     - 78
     - a short mixed stream used after each core reset
   * - ``full``
     - 100
     - 1,200
     - 2,016
     - six 256-QAM blocks to fill the LLR buffer, then QPSK and 16-QAM
   * - ``splits``
     - 30
     - 120
     - 292
     - every split at QPSK and 16-QAM, noiseless and noisy; diagonal channels
       with unequal gains at 64-QAM and 256-QAM, such as diag(0.5, 1, 1, 2)
       with nu = 0.01, so the sort is not the identity
   * - ``splits_full``
     - 12
     - 144
     - 264
     - CTRL bit 0 set, so split 4 appears at QPSK and 16-QAM
   * - ``ties``
     - 28
     - 57
     - 103
     - blocks of 1 to 3 vectors: zero vectors, targets exactly between two
       symbols, clipped samples, saturated y~, bits without a
       counter-hypothesis at both values
   * - ``thresholds``
     - 24
     - 288
     - 432
     - TAU1 = 1.5, TAU2 = 3.0, TAU3 = 5.0 and full tree, on channels whose
       split differs from the one under the default thresholds

Each set has four files, each starting with a count word:

.. list-table::
   :header-rows: 1

   * - file
     - words
   * - ``NAME_chan.hex``
     - four 128-bit beats per estimate, as on ``chan_data``
   * - ``NAME_sym.hex``
     - one 128-bit beat per vector, as on ``sym_data``
   * - ``NAME_llr.hex``
     - one 64-bit word per beat: vector number (63:51), beat of the vector
       (50:49), ``llr_last`` (48), ``llr_data`` (47:0)
   * - ``NAME_cfg.hex``
     - TAU1, TAU2, TAU3 and CTRL that the set was computed with

The generator also counts the corner cases that each set reaches (midpoint
ties, equal metrics in the merge, survivors left invalid at each level, bits
clipped for want of a counter-hypothesis at 0 and at 1, saturated filter
weights and y~, clipped samples), and prints them, so a change of seed that
loses one is seen at once. After any change to the model, run::

   python3 model/gen_cases.py

Testbench
---------

``tb/mdet_tb.sv`` instantiates ``mdet`` as ``dut`` at its default K. The core
clock takes its period from ``+period_ns`` and the ring clock runs at 10 ns
from an odd offset, so the two drift against each other. Inputs change an
eighth of a period after the falling edge of ``clk`` and outputs are sampled a
quarter period after it, well clear of the rising edge in RTL and in
zero-delay netlists.

Three drivers run all the time and are steered by each run: vectors (at a
fixed interval, as fast as ``sym_ready`` allows, or at random), estimates
(a given number of blocks ahead of the vectors, or back to back), and
``llr_ready`` (always high, random per beat, or held low). A valid is held
until its transfer. The ring controller sends one frame at a time and
collects the four bytes of each answer.

These checks apply in every run:

- every LLR beat equals the next expected beat, data and ``llr_last``, and
  a beat beyond the expected stream fails;
- while ``llr_valid`` is high and ``llr_ready`` low, the beat on the pins
  holds;
- while ``rst_n`` is low, ``sym_ready``, ``chan_ready`` and ``llr_valid`` are
  low, from the cycle it falls;
- a ring answer leaves as four bytes on consecutive ``ring_clk`` cycles, with
  done set, zero hops and the access's own byte 1; nothing leaves during or
  after a ring reset until the next frame;
- a stream that stops making progress, or a run that passes its cycle limit,
  fails.

A run prints ``BENCH PASS`` as its last line, or ``BENCH FAIL`` with the
first difference, for example::

   BENCH FAIL workload: mixed vector 110 beat 2 expected 000000fff9bf last 1 got 000000fff93f last 1 (cycle 2164)

Latency is counted in rising edges of ``clk`` from the edge that accepts a
vector to the edge that takes its last beat. The workload reports the largest
latency and the cycles per vector, which is the distance between the last
beats of the first and the last vector divided by the vectors less one. The
first and last vectors of ``mixed`` are both 256-QAM and 480 vectors apart, so
that the figure is not skewed by the beat count of one modulation or by the
phase of the three-cycle tree loop.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - cases
     - what it checks
     - review
   * - ``+test=workload``
     - ``mixed``
     - Four estimates are sent and given 1,200 cycles to be stored, then
       vectors follow at one per 8 cycles with estimates kept about four
       blocks ahead, with no back-pressure. Prints ``FIGURE
       cycles_per_vector`` and ``FIGURE latency_cycles`` (goals 8.0 and 45)
       and reads VECTORS, BLOCKS and STATUS at the end. Its activity is the
       one used for power.
     - R3, R11
   * - ``+test=backpressure +seed=N``
     - ``mixed``
     - ``llr_ready`` is random at every beat, at a probability that changes
       from time to time, with stalls of 10 to 70 cycles, and vectors are
       offered at random. Idle and ignored input bits carry random values.
       Two seeds.
     - R1
   * - ``+test=estimates``
     - ``mixed``, ``fresh``, ``splits``
     - All 41 estimates are sent back to back before the first vector, then
       estimates and vectors are both offered on every cycle.
     - R4
   * - ``+test=full``
     - ``full``
     - With ``llr_ready`` low, the LLR buffer, the vector buffer and the
       matrix ring fill. ``sym_ready`` and ``chan_ready`` must stay low for
       300 cycles, and only after at least 1,084 vectors and 64 estimates.
       STATUS reads 0x00 and BLOCKS at least 64. After the release every beat
       is checked, and VECTORS, BLOCKS and STATUS end at 1,200, 100 and
       0x07.
     -
   * - ``+test=core_reset``
     - ``mixed``, ``full``, ``fresh``
     - A core reset after 300 beats of traffic, then a core reset with every
       buffer full and every unit idle, after CTRL and TAU1 were written.
       After each, a vector and an estimate are offered from the first cycle,
       a ring read starts at once and finds the registers at their defaults,
       and ``fresh`` is checked from its first beat, so nothing stale may
       leave. The counters then hold the fresh stream's figures.
     - R6, R7
   * - ``+test=ring_reset``
     - ``splits_full``
     - Ring resets cut a write short, an answer short and a frame between
       its bytes, while vectors flow at one per 8 cycles. The next frame
       starts on the third ``ring_clk`` edge after ``ring_rst_n`` rises.
       CTRL keeps its value, and the stream is checked bit-exactly. The
       interrupted write carries the value already in its register, because
       it may or may not be applied.
     - R8, R15
   * - ``+test=registers``
     - ``thresholds``
     - Every register at its reset value; writes and read-back of CTRL and
       the thresholds; unknown addresses answer status 3 to reads and
       writes; writes to read-only registers answer status 1 and change
       nothing; frames for later nodes lose one hop and answered frames pass
       unchanged, starting 1 to 3 cycles after their last byte; bytes sent
       while the node holds a frame are dropped; accesses during a core
       reset are refused with status 2. Then new thresholds are written and
       ``thresholds`` is checked, and VECTORS shows that its high byte comes
       from the last read of its low byte.
     - R8, R13
   * - ``+test=ties``
     - ``ties``
     - Midpoint ties, equal metrics, clipped samples, saturated y~ and
       clipped LLRs at both signs, in blocks of 1 to 3 vectors, once without
       and once with random back-pressure.
     - R14
   * - ``+test=splits``
     - ``splits``, ``splits_full``
     - Every split at every modulation with the default thresholds, then the
       full tree through CTRL. Includes the non-identity sorts on the linear
       path.
     - R5, R13

The ten runs take about 85,000 core cycles together.

Gaps
----

The testbench does not cover scan, the ECO revisions (their own runs cover
R9 and R16), or the timing side of R1 and R2, which sign-off measures. It
compares LLRs at the ports only, so an internal fault that leaves every beat
right is not seen. Latency is reported as the largest over the workload, not
per modulation. The cases are generated at ``K = 4``, the value the top
uses, and the cases hold one ring node, so forwarding is checked by the hop
count of a single node.

Mutants
-------

``signoff`` draws the mutants and runs every bench run against each. The
last draw (CI run on commit fe9daea) passed the check, with four survivors
that still need an answer:

.. list-table::
   :header-rows: 1

   * - survivor
     - mutant
     - reading
   * - 27
     - the test enable of the rotation's clock gate stuck at 1
     - opens the gate in every cycle; the unit keeps its state while idle,
       so no port can show it (power only)
   * - 94
     - a constant bit inverted in ``split != 0`` of the preprocessor's
       second-stage pause
     - changes when the second stage pauses; not yet shown to reach an entry
   * - 103
     - ``scale_ready`` inverted as the condition of the first stage's move to
       ``S_ISSUE_G2``
     - not yet analysed
   * - 107
     - ``!beat_valid`` stuck at 0 in the preprocessor's ``idle``
     - keeps the clock gate open longer (power only)

The two power-only survivors change no output under any input, but the proof
did not finish on a design of this size. Survivors 94 and 103 need a test
that exposes the schedule, or a proof that it cannot change an entry.
