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
       description (178 cycles after the header beat for splits 1 to 4, 202
       for split 0).
     - R5, R13

The ten runs took about 101,300 core cycles together, and 3.5 s of run time
after the build, in a ``signoff`` bench check of 65 s on the RTL of commit
0b30f6a with the longer preprocessor and the channel pin register applied.

The two lead times are the figures measured in ``splits`` with no margin, so
that a preprocessor one cycle slower fails the run. The fifth stage of the
preprocessor's product loop (``doc/preproc.rst``, Timing) made them 178 and
202 cycles: the run passes at those limits and fails at 177 and 201, with
``splits block 2 (split 1): first beat 178 cycles after the header, limit
177`` and ``splits block 0 (split 0): first beat 202 cycles after the header,
limit 201``. Before it, on the two-stage preprocessor with the early linear
offer (commit 175a678), a copy of the bench that printed the lead of every
block found 169 cycles for every tree block of ``splits`` (12 blocks) and
191 for every linear block (18 blocks). Before the early offer the linear
blocks took 192, and the single-engine preprocessor took 192 and 222.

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

On the two-stage RTL with the early linear offer (commit 175a678, run u2 of
the preprocessor description) every run of every set passed with all entries
exact. The ``b2b`` runs gave 81.61, 95.94 and 73.95 cycles per estimate for
the mixed, linear and tree sets (95.90 on ``preproc_high``), and ``lone``
gave 129 cycles for tree blocks and 151 for linear blocks. ``+corrupt=17``
failed its run as it must. A 12-vector block every 96 cycles needs at most
96.00 here, so linear traffic has 0.06 cycles of margin. Before the early
offer the same unit gave 81.95, 96.94 and 73.95 cycles per estimate and 129
and 152 cycles (run u1, commit bb70496), because its second stage stayed
busy for the cycle in which the bench's ring model, like the ring, holds an
offered entry before taking it. The single-engine RTL gave 92.10, 92.00 and
92.00 cycles per estimate and 152 and 182 cycles. The bench is not part of
the sign-off configuration.

Gaps
----

The testbench does not cover scan, the ECO revisions (section ECO
revisions covers them and R9 and R16), or the timing side of R1 and R2, which
sign-off measures. It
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
       entry, on commit 175a678: a linear entry offered from ``S_DONE``
       only, and then, with that fault removed, the pause after the tree
       weights from 2 to 3
     - ``splits block 0 (split 0): first beat 192 cycles after the header,
       limit 191``, then ``splits block 2 (split 1): first beat 170 cycles
       after the header, limit 169``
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

The CI run on commit aff5bef (``signoff run signoff/mdet.toml --only
lock,design,bench,coverage,mutants``) was the first draw after each lane of
the preprocessor got its own registered copy of the base column
(``base_col``). It passed both bars. Its survivors were 12, 27, 95 and 104,
which the draw of run ``so_mc`` also left (see Gaps (ECO) below), and one new
mutant:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - 31
     - bit 1 of the constant address of the first ``base_col`` write in the
       second stage (``u_preproc.u_second``) inverted. The copy of lane 0 is
       never written, and the write goes to the copy of lane 2, which its own
       write loads with the same column in the same cycle.
     - no input can show it in sign-off's mutant runs, which start every
       register at all ones. ``base_col`` has no reset, so the copy of lane
       0 stays at 3, and 3 is the only column from which lane 0 of the
       second stage takes a base. Its column update runs at step 2 on column
       3 alone, and its norm downdate takes ``norm[3]`` whatever the column.
       The testbench cannot set a start value, so it has no better test.
       From any other start value the mutant fails every run.

We put the mutant into a copy of the RTL of aff5bef outside the repository
(copy 0 written at address 2 in the stage with ``LAST`` = 1), built it with
Verilator as sign-off builds the bench, and ran all ten runs from several
starts. The unmutated copy was run the same way, and a probe in the copy's
testbench hashed every output of the detector at each clock edge.

.. list-table::
   :header-rows: 1

   * - start of the registers
     - copy of lane 0
     - mutant
     - unmutated
   * - all ones, as in the mutant runs
     - 3
     - 10 of 10 runs pass, with the same output hash
     - 10 of 10
   * - zeros
     - 0
     - 0 of 10
     - 10 of 10
   * - random, seeds 4, 5, 10, 11 and 12
     - 3
     - 10 of 10 for each seed, with the same output hash
     - 10 of 10
   * - random, seeds 1, 3, 7 and 9
     - 0
     - 0 of 10
     - 10 of 10
   * - random, seeds 2, 6 and 8
     - 1
     - 0 of 10
     - 10 of 10
   * - all ones, the copy of lane 0 set to 2 in the copy's RTL
     - 2
     - 0 of 10
     - not run

The first failure from zeros is ``workload: mixed vector 0 beat 0 expected
89f84b85f85f last 0 got 8a28618617df``. Sign-off's own build of the draw
(``mutated.v`` with ``+signoff_mutant=31``) gave the same verdicts from all
ones, from zeros and for each of the twelve seeds.

We also proved with SymbiYosys (``abc pdr``, on a copy of the second stage
alone with the property added, its inputs free and the lanes granted as the
unit grants them) that in every cycle after a reset in which lane 0 takes a
base for a subtraction, that base equals the one read at column 3. The same
property fails at column 2, and in the first stage. This proof was not run
on the whole unit or design, and the step from it to the ports (the lane
takes the base only in the cycle after its own issue and uses it only for a
subtraction) was read from the RTL. Sign-off's proof of the mutant did not
finish in its time limit, so 31 stays a survivor.

ECO revisions
-------------

The two ECO revisions are tested by this testbench as their patches change
it, in copies of the repository that ``eco/eco.mk`` builds under ``build/``.
The frozen design's files are never touched. The copies run the bench
through ``signoff run signoff/mdet.toml --only design,bench``, so they get the
simulator and settings of sign-off, and the patched ``design.json`` lists the
runs.

.. list-table::
   :header-rows: 1

   * - target
     - copy
     - contents
   * - ``eco-credit-bench``
     - ``build/eco_credit/src``
     - ``eco/credit.patch``; the base cases
   * - ``eco-tiebreak-bench``
     - ``build/eco_tiebreak/src``
     - ``eco/credit.patch`` and ``eco/tiebreak.patch``; every case set
       regenerated by the patched model, ``tie_order`` included
   * - ``eco-tiebreak-base-bench``
     - ``build/eco_tiebreak_base/src``
     - as ``eco_tiebreak`` with the base enumerator and tree, and every case
       computed under the base tie rule (``gen_cases.py --tie-rule higher``);
       the seven case sets of the base must come out byte for byte as
       committed
   * - ``eco-credit-mutants``, ``eco-tiebreak-mutants``
     - as above
     - ``signoff run --only mutants``

Credit testbench
~~~~~~~~~~~~~~~~

In the credit revisions the driver of ``llr_ready`` becomes a model of the
decoder. It takes every beat on which ``llr_valid`` is high, frees one of its
beats in a cycle with the chance that a run sets (the ready probability of the
base runs), none while it is held, and returns the credit of each freed beat
a set number of cycles later, plus a random part, one credit per cycle. It can
also hold ``llr_ready`` high whatever it owes. A core reset empties it. The
testbench follows the detector's credit count from the pins, by the rule of
the interface description (8 after a reset, a credit counted on the edge after
its return, one taken by each beat, held at 8), and fails a run on any beat
that leaves while that count is 0. A detector whose own counter went above
8, below 0, or counted a credit early is caught that way. A counter that
loses a credit is caught where the decoder holds its credits and every
credit of the count must be spent. The base check that a stalled beat holds
is dropped, since a beat no longer stalls.

The base runs keep their meaning. In ``workload`` the decoder frees every
beat in the cycle after it arrives and returns its credit at once, one edge
after the beat (k = 1 in the interface description), and
``cycles_per_vector`` must still come out at 8. ``backpressure`` adds a
random delay of 0 to 15 cycles to every credit, ``full`` holds the decoder,
and in ``core_reset`` the decoder frees beats with a chance of 75%. Two runs
are new:

.. list-table::
   :header-rows: 1

   * - run
     - cases
     - what it checks
     - review
   * - ``+test=credits``
     - ``mixed``, ``fresh``
     - With the decoder holding its credits, exactly 8 beats leave after the
       first reset. A core reset then falls in mid-block with all 8 credits
       outstanding, both west senders restart with the block, and exactly 8
       beats leave again before any credit returns, the first of them the
       block's first beat. Next ``llr_ready`` is held high in every cycle
       until the count has taken 50 credits at 8 in the cycle of a beat, and
       falls in such a cycle, after which every credit of the count must be
       spent. The stream then ends. ``llr_ready`` held high for 20 idle
       cycles must leave the count at 8, and ``fresh`` then sends exactly 8
       beats before the first credit.
     - R9
   * - ``+test=credits_late``
     - ``mixed``
     - As ``workload``, with every credit returned 62 cycles after its beat,
       so a credit comes back 64 cycles after it was spent. From the ninth
       beat on every beat must leave exactly 64 cycles after the beat eight
       ahead of it, and every beat is still checked. Prints ``FIGURE
       late_cycles_per_vector``.
     -

The tie-break revision regenerates all case sets from its model, which
changes 2 vectors of ``mixed``, 1 of ``full``, 2 of ``splits_full`` and 7 of
``ties``, and adds ``tie_order``: four tree blocks (QPSK split 1, 16-QAM
splits 1 to 3) of two vectors each, every one with a target exactly on a
midpoint that the two tie rules decide differently. The generator also writes
``tie_order_other_llr.hex``, the beats under the other rule. The patch adds
``tie_metric``, written by hand: one full-tree QPSK vector at K = 4 in which
two siblings reach equal metrics from distances 9,538 and 9,548 and the
fourth place falls between them (tree description, section Tie rule), with
its beats under both rules. ``+test=ties`` runs ``tie_order`` and
``tie_metric`` after ``ties`` and fails unless every vector leaves at least
one beat that differs from the other rule's, so the run shows the difference
on the revision's own output. In the copy with the base enumerator and tree
the same run checks the base rule against the base model, with ECO 2's beats
as the other rule's (the two ``tie_metric`` files swap places there).

Results
~~~~~~~

All runs were made with the targets above on the frozen design of commit
d6a0325 and the patches of commit 547b3bc.

.. list-table::
   :header-rows: 1

   * - copy
     - bench
     - figures
   * - ``eco_credit``
     - 12 of 12 runs pass
     - ``cycles_per_vector`` 8.000, ``latency_cycles`` 41,
       ``late_cycles_per_vector`` 15.200 (8 beats in 64 cycles over 916
       beats and 481 vectors)
   * - ``eco_tiebreak``
     - 12 of 12 runs pass
     - the same; ``tie_order``: 8 of its 14 beats differ from the base
       rule's, in all 8 vectors
   * - ``eco_tiebreak_base``
     - 12 of 12 runs pass
     - the same; ``tie_order``: 8 of 14 beats differ from ECO 2's, in all 8
       vectors; the seven case sets of the base regenerated byte for byte

In ``credits`` the bursts were 8 beats after the first reset, 8 after the
core reset, 9 after ``llr_ready`` fell in the cycle of a beat at 8 (the
beat of that cycle and 8 more), and 8 after ``llr_ready`` was held high
while idle. The first beat after the core reset left on edge 1070, 187
edges after the reset ended, because its block's estimate was sent again
from its first beat. The bench check took 63 to 96 s on each copy, most
of it the Verilator build, with about 3 s of run time for the 12 runs.

Both copies pass the mutant bars (``eco-credit-mutants`` and
``eco-tiebreak-mutants``, 20 and 19 minutes on two cores). Each caught 28 of
30 over all modules and 17 of 20 in control logic. The draw is that of the
base, because it follows each expression's own text: it put no mutant into
the credit counter, and one into the tie rule of an enumerator
(``above_zero`` inverted), which ``backpressure`` caught. The faults in the
table below stand in for mutants of the counter. A run of the base
(``signoff run --only mutants`` at commit d6a0325) gave the same figures, with the survivors 13 (``in_reset`` stuck), 27, 96, 102
(``scale_ready``, unreachable) and 106. The tie-break copy has the same five
(13, 27, 96, 101 and 105 in its numbering). In the credit copy the proof of
the ``scale_ready`` mutant finished, so it counts as equivalent there, and
its place in the draw went to 111, ``in_reset`` inverted, which also
survives. With that inversion put into the base RTL by hand, all ten base runs
pass too, so it is a gap of the base testbench (R6), not of the ECO.

Checks seen to fail (ECO)
~~~~~~~~~~~~~~~~~~~~~~~~~

Each fault below was put into a copy of the patched RTL or cases outside
the repository and run with the patched testbench:

.. list-table::
   :header-rows: 1

   * - fault
     - first failure
   * - count not held at 8 (it wraps at 16)
     - ``credits: after llr_ready was held high in traffic: 6 beats left
       without a credit returned, 0 wanted, 2 credits unspent``
   * - count reset to 7
     - ``credits: after the first reset: 7 beats left without a credit
       returned, 8 wanted, 1 credits unspent``, and ``credits_late``: a beat
       65 cycles after the one eight ahead
   * - count not reset
     - ``credits: after the first reset: 0 beats left``, and every other run
       stalls
   * - ``llr_ready`` counted on the edge on which it returns
     - ``beat ... left without a credit`` (``credits``, ``credits_late``,
       ``backpressure``)
   * - ``llr_ready`` through a second flop
     - ``credits_late``: a beat 65 cycles after the one eight ahead
   * - a credit counted at 8 in the cycle of a beat is dropped
     - ``credits: after llr_ready was held high in traffic: 8 beats left
       without a credit returned, 0 wanted, 1 credits unspent``
   * - ECO 2's RTL against cases of the base rule
     - ``ties vector 9 beat 0 expected 7e17df85f7df last 1 got 7e17df8617df``,
       and ``workload``: ``mixed vector 208 beat 1``
   * - ``tie_order_other_llr.hex`` equal to ``tie_order_llr.hex``
     - ``tie_order vector 0 left the other tie rule's beats``

The dropped credit at 8 first survived: ``llr_ready`` fell at a random point
of the flood, and the count was back at 8 by the next credit. The run now ends
the flood in a cycle in which a beat takes a credit at 8.

Gaps (ECO)
~~~~~~~~~~

The testbench judges the credit count from the pins, not from the counter
itself, so a counter that differs from the rule without ever changing when a
beat may leave is not seen. The copies have had no gate-level runs and no
coverage run, because their netlists come with the ECO scripts.

On the single-engine preprocessor (``signoff run --only mutants,coverage``
on commit 7491966) the draw passed both bars, with 28 of 30 caught over all
modules (6 more proved equivalent) and 18 of 20 in control logic (1 more
proved equivalent), and coverage passed. The draw on commit 8679dcd before
it gave 28 of 30 and 17 of 20. The survivors are 103, the same power-only
``!beat_valid`` term of the preprocessor's ``idle`` as 107 above, 28, a
clock gate's test enable stuck at 1 (power only, as 27 above), and two
mutants of the top's reset logic that these draws reached for the first
time, 13 and 109 (``core_rst_q_n`` stuck at 1 and inverted in
``in_reset``). The draw on 8679dcd also left 110 (``chan_held`` stuck at 1
in the preprocessor gate's enable). They have no better test yet.

Back on the two-stage preprocessor with the early linear offer
(``signoff run --only mutants,coverage`` on commit 200a2ff, run ``so_mc``,
465 s for the mutants) the draw passed both bars, with 28 of 30 caught over
all modules (5 more proved equivalent) and 18 of 20 in control logic (1 more
proved equivalent). Coverage passed with 99.6% of the lines and 97.7% of the
branches. The survivors are 12 (``core_rst_q_n`` stuck at 1 in
``in_reset``, as 13 above), 27 (the rotation gate's test enable stuck at 1,
power only), 104 (the power-only ``!beat_valid`` term of ``idle``, as 107
above) and 95, the reset value of a lane's ``product_valid`` stuck at 1. We
read 95 as having no effect at the ports. It lets one lane result through in
the cycle after reset (and may load a running sum), but the writeback
enables are reset, so no writeback reads that result, and every running sum
starts by loading its first term, so a stale sum is never added. That
reading was not checked by a run, and none of the four has a better test
yet.
