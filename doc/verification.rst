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
detector at the default ``K = 4``:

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

Each set has five files, each starting with a count word:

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
   * - ``NAME_blk.hex``
     - one word per block: modulation (5:4) and split (2:0), as the model
       found them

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
zero-delay netlists. The resets are the exception: some runs drop ``rst_n``
at a chosen fraction of a cycle after a rising edge, or ``ring_rst_n`` at
points swept across an access.

Three drivers run all the time and are steered by each run: vectors (at a
fixed interval, as fast as ``sym_ready`` allows, or at random), estimates
(a given number of blocks ahead of the vectors, or back to back), and
``llr_ready`` (always high, random per beat, or held low). A valid is held
until its transfer. After a core reset in mid-stream both west drivers start
again at the first beat of an estimate and the first vector of its block, and
the checker at that vector's first beat. The ring controller keeps one access
on the ring at a time and collects the four bytes of each answer. It fails
the run if it is asked to start a frame while an access is outstanding, or a
byte before the node has left reset. Only the directed tests of a broken
rule switch that check off.

These checks apply in every run:

- every LLR beat equals the next expected beat, data and ``llr_last``, and
  a beat beyond the expected stream fails;
- while ``llr_valid`` is high and ``llr_ready`` low, the beat on the pins
  holds;
- ``sym_ready``, ``chan_ready`` and ``llr_valid`` are low 1 ps after
  ``rst_n`` falls, wherever in the cycle it falls, and stay low through the
  fourth ``clk`` edge after it rises;
- ``ring_out_valid`` is low 1 ps after ``ring_rst_n`` falls and stays low
  through the fourth ``ring_clk`` edge after it rises;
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
     - Two core resets in ``mixed``, each in a cycle in which every handshake
       is high: one 0.37 of a cycle after an edge, after 300 beats and in
       mid-block, and one 0.81 of a cycle after an edge, after 600 beats and
       two beats into an estimate. Both drivers restart at the interrupted
       block and every later beat is checked. Then a core reset with every
       buffer full and every unit idle, after CTRL and TAU1 were written, and
       ``fresh`` is checked from its first beat, so nothing stale may leave.
       After each reset a vector and an estimate are offered from the
       release, and both must move on the fifth ``clk`` edge after it. A ring
       read starts at once and finds the registers at their defaults, and the
       counters end with the fresh stream's figures.
     - R6, R7, R18, R19
   * - ``+test=ring_reset``
     - ``splits_full``
     - Ring resets cut a write short, an answer short and a frame between
       its bytes, while vectors flow at one per 8 cycles. The next frame's
       first byte is taken on the fifth ``ring_clk`` edge after
       ``ring_rst_n`` rises. CTRL keeps its value, and the stream is checked
       bit-exactly. The interrupted write carries the value already in its
       register, because it may or may not be applied. Then a write of the
       complement of TAU2's low byte is met by ring resets falling 0 to
       17 ns after its last byte, in steps of 0.55 ns, and read back each
       time: it must hold the old or the new value, and both must occur.
       Last, after the stream, TAU1's low byte is written and cleared by a
       core reset, and a ring reset shorter than two ``ring_clk`` periods
       follows (3, 8.5 or 17 ns, falling 1.3, 4.5 or 7.7 ns after a falling
       ``ring_clk`` edge, nine in all).
       Two of them hold no rising edge. The next read of ID must get one
       answer with 0x4D, and TAU1 must still read 0x0200, because no access
       may be made again.
     - R8, R15, R19
   * - ``+test=registers``
     - ``thresholds``
     - Every register at its reset value; writes and read-back of CTRL and
       the thresholds; unknown addresses answer status 3 to reads and
       writes; writes to read-only registers answer status 1 and change
       nothing; frames for later nodes lose one hop and answered frames pass
       unchanged, starting 1 to 3 cycles after their last byte; bytes sent
       while the node holds a frame are dropped. Against the controller's
       rule, a frame for the next node sent one idle cycle behind a read is
       lost whole, and one sent after five idle cycles, at a fixed phase of the
       two clocks, is cut and turns the next read into the frame
       ``65 00 00 00``; a ring reset recovers from both.
       A write to TAU3 is sent during a core reset, and the reset is released
       0 to 9 cycles after the frame's last byte, at one phase of the two
       clocks: early releases must make the write and late ones refuse it,
       with one switch, so one write is made in the first cycle after the
       reset ends. Accesses during a core reset are refused with status 2.
       Then new thresholds are written and ``thresholds`` is checked, and
       VECTORS shows that its high byte comes from the last read of its low
       byte.
     - R8, R13, R19, R20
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
       path. In ``splits`` each block's vectors are sent first and wait, and
       its estimate follows into an idle preprocessor. The first beat of the
       block's first vector must leave within the lead time of the interface
       description (169 cycles after the header beat for splits 1 to 3, 192
       for split 0).
     - R5, R13

The ten runs took about 101,300 core cycles together, and 3.5 s of run time
after the build, in a ``signoff`` bench check of 65 s on the RTL of commit
0b30f6a with the longer preprocessor and the channel pin register applied.

The two lead times are the figures measured in ``splits`` on that RTL, with
no margin, so that a preprocessor one cycle slower fails the run. A copy of
the bench that printed the lead of every block, run on that RTL, found 169
cycles from the header beat to the first LLR beat for every tree block of
``splits`` and 192 for every linear block.

Preprocessor unit bench
-----------------------

``tb/mdet_preproc_tb.sv`` drives ``mdet_preproc`` alone (Verilator,
``--binary --timing``) with the estimates of ``tests/cases/preproc_*.hex``,
which ``model/gen_preproc_cases.py`` writes from the reference model with
fixed seeds, and compares every entry bit by bit with the model's. It models
the ring's handshake (an offered entry is taken one cycle later at the
earliest) and checks that ``ent_data`` holds while an entry waits, that no
handshake is high in reset and that the unit is idle after the last entry.

.. list-table::
   :header-rows: 1

   * - set
     - estimates
     - contents
   * - ``preproc_mixed``
     - 300
     - random, diagonal, nearly dependent and full-scale channels, all four
       modulations, nu from 16 to 65535, default thresholds (104 linear
       blocks, 81 of split 1, 46 of split 2, 69 of split 3)
   * - ``preproc_linear``
     - 300
     - 64-QAM and 256-QAM only
   * - ``preproc_tree``
     - 300
     - thresholds zero and the full tree (split 4 only)
   * - ``preproc_high``
     - 200
     - thresholds 0x8000 to 0xffff, so the threshold products use all 16
       bits

``+test=`` selects the run: ``b2b`` (back to back, ``ent_ready`` high,
prints cycles per estimate), ``gaps`` (random input gaps, ``ent_ready`` low
one cycle in four and for up to 450 cycles now and then), ``full``
(``ring_full`` high in 30% of the cycles), ``reset`` (a core reset after 700
cycles with traffic running, then the whole set again) and ``lone`` (one
estimate at a time, prints the largest latency from the header handshake to
the entry handshake per block kind). ``+corrupt=N`` inverts one bit of the
expected entry N, and the run must fail.

On the RTL of this branch (the two-stage unit) every run passed on
``preproc_mixed`` and the ``b2b`` runs on the other three sets, with 81.95,
96.94 and 73.95 cycles per estimate for the mixed, linear and tree sets, and
``lone`` gave 129 and 152 cycles. ``+corrupt=17`` failed its run as it must.
The bench is not part of the sign-off configuration.

Gaps
----

The testbench does not cover scan, the ECO revisions (their own runs cover
R9 and R16), or the timing side of R1 and R2, which sign-off measures. It
compares LLRs at the ports only, so an internal fault that leaves every beat
right is not seen. Latency is reported as the largest over the workload, not
per modulation. The cases are generated at ``K = 4``, the value the top
uses, and the cases hold one ring node, so forwarding is checked by the hop
count of a single node.

The bench cannot see when a ring access reaches the core, so after a core
reset it checks that the mailbox switches once from making to refusing
accesses as the release moves later, and that a write is made in the first
cycle after the reset ends, but not the edge count of the table in the
interface description. The lead time is checked for splits 0 to 3, not for
the full tree. The ``full`` run checks that ``chan_ready`` falls only after
at least 64 estimates, but not the one beat that the channel pin register
accepts after the preprocessor stops taking beats (``full`` reported
``chan_ready`` low after 71 estimates).

Checks seen to fail
-------------------

Each check below was run once against a design or bench with the fault it
looks for, on a copy outside the repository:

.. list-table::
   :header-rows: 1

   * - check
     - fault put in
     - first failure
   * - handshakes fall with ``rst_n``
     - ``sym_ready`` gated by the registered reset copy only
     - ``handshake still high after rst_n fell`` (``core_reset``)
   * - handshakes low until the reset ends
     - the top before the two reset flops (commit b92430b's parent)
     - ``handshake high in reset`` at the first release (every run)
   * - first transfers on the fifth edge
     - port gates one flop later
     - ``first transfers after the core reset on edges 1574 (symbol) and
       1574 (estimate), reset ended on edge 1572``
   * - ``ring_out_valid`` falls with ``ring_rst_n``
     - ring output gated by the node's reset copy only
     - ``ring_out_valid still high after ring_rst_n fell`` (``ring_reset``)
   * - first frame byte on the fifth ``ring_clk`` edge
     - ring node reset through a third flop
     - ``no ring answer within 64 ring cycles`` (``ring_reset``,
       ``registers``)
   * - west senders restart in step
     - estimate beat counter kept over a core reset
     - ``mixed vector 360 beat 0 expected fffffff7d186`` (``core_reset``)
   * - a write met by a ring reset is whole
     - TAU2's low byte written in two halves a cycle apart
     - ``write of ff cut by a ring reset 4.40 ns after its last byte left 0f
       over 00`` (``ring_reset``)
   * - one access outstanding
     - the first broken-rule test with the check left on
     - ``ring frame 00668401 started while an access is outstanding``
   * - lead time
     - the second preprocessor stage one cycle longer before it offers an
       entry (the pause after the tree weights from 2 to 3, and a pause of
       one cycle after the linear filter's last division)
     - ``splits block 0 (split 0): first beat 193 cycles after the header,
       limit 192``
   * - no access made again after a short ring reset
     - the top before the request gate (commit adc7754)
     - ``ring reset of 3.0 ns, 1.3 ns after a falling ring_clk edge: ID read
       as 4d status 1, then TAU1 low byte 5a and 0 more answers``
       (``ring_reset``)

The lead-time fault delays every block by exactly one cycle. With the copy
of the bench that prints every lead, its tree blocks left at 170 cycles and
its linear blocks at 193, so each of the two limits fails it on its own.

The single answer to the read after a short ring reset has not been seen to
fail. On the top before the request gate the last write is made twice more,
once as the core half of the mailbox leaves reset and once as the ring node
enters it, so the two toggles end in step and the read is answered normally.
With the run carried on past its first failure, five of the nine short
resets brought the write back there (all those of 3 ns, and 8.5 ns at 1.3
and 7.7 ns).

Mutants
-------

``signoff`` draws the mutants and runs every bench run against each. The
last draw (``signoff run --only mutants`` on the RTL of commit b92430b with
this testbench) passed both bars. Over all modules it caught 29 of 30, with
6 more proved equivalent, and in control logic 18 of 20, with 1 more proved
equivalent.

Two survivors of the draw before (CI run on commit fe9daea) now have an
answer:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - 94
     - a constant bit inverted in ``split != 0`` of the preprocessor's
       second-stage pause, so a tree block pauses one cycle longer before
       its entry is ready
     - only the timing changes, so the ``splits`` run now sends each block's
       vectors before its estimate and checks the lead time. On the RTL of
       that draw the mutant's first beats left at 158 cycles against a limit
       of 157, and the run failed.
   * - 103
     - ``scale_ready`` inverted as the condition of the first stage's move to
       ``S_ISSUE_G2``
     - cannot change anything. The first stage's step is ``{LAST,
       step_odd}`` with ``LAST`` = 0, so ``S_ISSUE_QL`` never takes its
       step-3 branch and ``S_WAIT_SCALE`` is never entered in that stage.
       Run by hand on six runs, the mutant changed no beat and no cycle at
       which a vector left. The tool's proof does not finish, so it stays a
       survivor.

The survivors of the last draw are 103 and the two power-only mutants:

.. list-table::
   :header-rows: 1

   * - survivor
     - mutant
     - reading
   * - 27
     - the test enable of the rotation's clock gate stuck at 1
     - opens the gate in every cycle; the unit keeps its state while idle,
       so no port can show it (power only)
   * - 103
     - as above
     - unreachable in the first stage
   * - 107
     - ``!beat_valid`` stuck at 0 in the preprocessor's ``idle``
     - keeps the clock gate open longer (power only)

The power-only survivors change no output under any input, but the proof did
not finish on a design of this size.
