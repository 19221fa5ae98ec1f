Tree engine
===========

``mdet_tree`` is the K-best search of the detector. Every vector makes eight
passes around a loop of three pipeline stages, one real level per pass. Stage 1
expands every live survivor into its children and forms their metrics. Stage 2
ranks all candidates by counting, for each one, the candidates that come before
it. Stage 3 places the candidate of count j into survivor slot j, takes over its
parent's history and forms the survivor's target for the next level. Three
vectors share the loop, one in each stage, so a vector spends 24 cycles in it
and one vector leaves every 8 cycles whatever K is.

The unit is built from these modules:

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``mdet_tree``
     - input slots, loop registers, entry and exit, output register
   * - ``mdet_tree_enum``
     - stage 1, one per parent: four distances, metrics, ranks, and the tie rule
   * - ``mdet_tree_partial``
     - stage 1, one per parent: next target from the parent's decided symbols
   * - ``mdet_tree_merge``
     - stage 2: comparators and counts of the 4K candidates
   * - ``mdet_tree_select``
     - stage 3: one-hot placement, parent history, candidate's next target
   * - ``mdet_tree_prep``
     - stage 2: constants of a context's next pass, read from its input slot

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``tree_start``, ``tree_entry``
     - in
     - 1, 301
     - one-cycle pulse with entry bits 684:384 (R, lambda, perm, modulation, split)
   * - ``yt_valid``, ``yt_layer``, ``yt_re``, ``yt_im``
     - in
     - 1, 2, 16, 16
     - rotated vector, one layer per pulse, layers 3, 2, 1, 0 in that order
   * - ``srv_valid``
     - out
     - 1
     - one-cycle pulse per vector, in vector order, every field valid with it
   * - ``srv_metric``
     - out
     - 16K
     - survivor i at 16i + 15 : 16i, best first
   * - ``srv_symbol``
     - out
     - 24K
     - survivor i, real level n (2k for I of sorted layer k, 2k + 1 for Q) at
       24i + 3n + 2 : 24i + 3n, a signed odd value in -3 to 3
   * - ``srv_live``
     - out
     - K
     - survivor i valid
   * - ``srv_estimate``
     - out
     - 128
     - y~ as received, layer k re at 32k + 15 : 32k, im at 32k + 31 : 32k + 16
   * - ``srv_params``
     - out
     - 45
     - ``tree_entry`` bits 300:256 (lambda, perm, modulation, split)
   * - ``idle``
     - out
     - 1
     - no vector waiting or in the loop and no ``srv_valid`` pending

A survivor that is not live shows metric 0 and all symbol fields 0. A linear
vector (split 0) gets the same latency, no live survivor, and its estimate and
parameters.

Contexts and interleave
-----------------------

A vector is held in one of four input slots from ``tree_start`` to its
``srv_valid``. The slot keeps the entry and, as they arrive, the four layers of
y~. Each layer has its own write pointer, because layer 3 of the next vector can
arrive before layer 0 of this one. Four slots are needed because a vector lives
up to 31 cycles in the unit and ``tree_start`` comes every 8 cycles.

The loop has three positions, which move one stage each cycle. A vector enters
the loop in the cycle in which its layer 3 is on the port or already stored,
provided that the position passing stage 3 in that cycle is empty or carries a
vector at its last level. Stage 3 then loads the root into the loop register
instead of continuing: one live parent at metric zero with target
y~3 re << (2 + m). If layer 3 arrives in that very cycle it is taken straight
from the port. The vector is in stage 1 of level 0 one cycle later.

The loop register loads the root of the waiting vector in every cycle in which
no context continues, whether or not its layer 3 is there yet; only
``loop_busy`` says whether the vector entered. The continue decision is
registered a cycle early (``merge_continue``). So ``yt_valid`` drives only the
busy bit, the slot flags and pointers and the write enables of the y~ words,
never the wide enables and selects of the loop register. The waiting flag of
the slot at ``enter_pointer`` is kept in a flop of its own (``entry_waiting``),
so that the pointer's select is not on those enables either.

A position taken at cycle S is free again at S + 24. Vectors come at least
8 cycles apart, so when a vector is ready the two before it hold two positions
and the third position is free within 2 cycles: a context frees exactly when
the third next vector needs it. The wait is therefore 0 to 2 cycles, and
throughput does not depend on K or on the frame alignment.

The higher layers of y~ are read when the target of their first level is
prepared, which is in stage 3 of the pass before. With the worst entry timing
this sets how late they may arrive, counted from the cycle of layer 3:

.. list-table::
   :header-rows: 1

   * - layer
     - nominal arrival
     - latest arrival
   * - 2
     - 2
     - 2
   * - 1
     - 4
     - 8
   * - 0
     - 6
     - 14

Loop stages
-----------

The target of a level for one survivor is
E = (y~_k << (2 + m)) - sum over j > k of r_kj x_j, per part, and is exact in
22 bits. The partial sums never exceed 851,968 in magnitude and the distances
stay below 2^20, so every adder on the target is 22 bits wide and every metric
fits in 15 bits (eight increments of at most 4,095).

Stage 1, enumeration
   For each parent and each symbol s the increment ``min(|d| >> 4, 4095)``
   of d = E - r_kk s is never formed on its own. The metric adder takes both signs
   in carry-save form: PD + (E >> 4) + (-r_kk s >> 4) for d >= 0 and
   PD + (~E >> 4) + (r_kk s >> 4) for d < 0 (since -d = ~E + 1 + r_kk s), each
   with the carry of its low four bits as carry in. Comparisons of E with
   r_kk s and with the saturation bounds r_kk s + 65519 and 65519 - r_kk s
   (the latter against ~E) select one of the two sums or the saturated sum
   PD + 4095, which is formed once per parent. So the path is one carry-save
   level, one 15-bit adder and a select, with the 22-bit comparators beside
   it. Stage 3 prepares -r_kk, -3 r_kk and the four bounds once per pass with
   3 r_kk. The rank of each child comes from five comparisons of E with -2r,
   -r, 0, r and 2r (the midpoints between the symbols): the rank of a symbol is
   the number of siblings on the near side of their midpoint. In parallel
   ``mdet_tree_partial`` forms the parent's target for the next level from its
   decided symbols, with weights that stage 3 of the previous pass selected
   from the entry. Each term is a multiple r s with s in {+-1, +-3}, taken as r
   or 3r and inverted when negative. Four full-adder levels reduce the scaled
   estimate and the six terms to a carry-save pair; the +1 of each inverted
   term goes into a free bit 0 (of the carry words and of the scaled
   estimate). The pair leaves stage 1 without a carry-propagate adder.

Stage 2, merge
   Children of one parent are already ordered by rank, so only candidates of
   different parents are compared: one 15-bit comparator per pair (160 at K = 5,
   240 at K = 6) gives both directions, and on equal metrics the lower parent
   wins by wiring. Each candidate then adds its rank to the number of live
   candidates of other parents that come before it. In parallel every child
   gets its own next target: the parent's carry-save pair and, on a Q level,
   r_Q s of the child's symbol (the only term that is not yet in the parent's
   history), one carry-save level and a 22-bit adder per child.

Stage 3, reselection
   Survivor slot j takes the live candidate whose count is j. On a
   decision-feedback level it takes the rank-0 child of parent j instead. The
   one-hot placement selects the candidate's metric and next target directly
   and is reduced to a one-hot parent and a one-hot symbol per slot for the
   history. The slot takes the parent's history and writes the new symbol into
   it. There is no adder on this path.
   The constants of the context's next pass are read from its input slot one
   stage ahead: in stage 2 ``mdet_tree_prep`` selects r_kk, the six weights with
   their signs and the weight of the new symbol, and ``merge_next_`` registers
   them. The slot select of that read drives all 1,024 triangle bits, so it is
   registered beside ``enum_slot`` as four one-hot copies (``prep_pick``), one
   for each quarter of the triangle, and the level of the next pass has a
   register of its own (``prep_level``). The output register reads the
   estimate and parameters of a finishing vector through another one-hot copy
   (``exit_pick``). Stage 3 forms the triples, -r_kk, -3 r_kk
   and the saturation bounds from these registers and reads the y~ part of the
   next target from the slot. A vector that enters takes its constants of
   level 0 from r_kk of layer 3 and all weights zero. That r_kk is registered
   a cycle ahead in ``entry_diag_q``, from the slot at ``enter_pointer`` or
   from ``tree_entry`` when ``tree_start`` fills that slot, so the slot select
   and the adders of the derived constants are in different cycles. The copy
   is one cycle late only after ``enter_pointer`` moves, and no vector can enter
   then: the one that entered waited at most 2 cycles for the loop, and layer 3
   of the next vector comes at least 5 cycles after its layer 3 (8 when d is
   the same).

Loop registers, in bits:

.. list-table::
   :header-rows: 1

   * - register
     - after
     - bits
     - K = 5
   * - ``loop_``
     - stage 3
     - 54 K + 414
     - 684
   * - ``enum_``
     - stage 1
     - 132 K + 41
     - 701
   * - ``merge_``
     - stage 2
     - 192 K + 144
     - 1,104
   * - input slots and pointers
     -
     - 1,752
     - 1,752
   * - slot select and level copies, root r_kk and waiting flag
     -
     - 40
     - 40
   * - output register
     -
     - 41 K + 174
     - 379

``loop_`` loads only when a context passes stage 3 or a vector waits for the
loop. The ``enum_`` and ``merge_`` registers load every cycle, because the busy
bit that travels with them marks their content. They settle within two cycles of the last load of
``loop_``, before ``idle`` can rise.

Timing budget
-------------

A stage has about 830 ps of logic at SS (1,017 ps less 30 ps uncertainty,
about 50 ps derate and about 100 ps LVT flop overhead). We count in NAND2
levels at 43 ps RVT and take LVT as 25% faster. A full adder is about
1.9 levels (80 ps), and a 22-bit parallel-prefix adder about 9 levels.

Stage 1, one child, from ``loop_target`` to ``enum_metric``:

.. list-table::
   :header-rows: 1

   * - step
     - levels
     - RVT (ps)
   * - carry-save of PD, E >> 4 and -r_kk s >> 4 (or ~E >> 4 and r_kk s >> 4)
     - 2
     - 85
   * - PD + both words + carry of the low four bits, 15-bit adder
     - 8
     - 345
   * - select by sign and saturation
     - 2
     - 85
   * - total (LVT about 390 ps)
     - 12
     - 515

The select signals come from 22-bit comparators of E with r_kk s and with the
two bounds, about 7 levels beside the adder. The five midpoint comparators and
the rank sum take about 10 levels, and the next-target pair (operand select,
four carry-save levels) about 10.

Stage 2, one candidate, from ``enum_metric`` to ``merge_count``:

.. list-table::
   :header-rows: 1

   * - step
     - levels
     - RVT (ps)
   * - 15-bit comparator, m_a <= m_b
     - 7.5
     - 320
   * - AND with the other candidate's live bit
     - 1
     - 45
   * - count of 4(K - 1) bits plus the rank, four carry-save levels
     - 7.5
     - 320
   * - 5-bit carry-propagate
     - 3
     - 130
   * - total (LVT about 610 ps)
     - 19
     - 815

At K = 6 the count has 20 bits and needs a fifth carry-save level, 895 ps RVT
or 670 ps LVT. The next target of each child (one carry-save level and a
22-bit adder) takes about 11 levels beside it. This is the R2 path of the design review without its 20:1
select, which we moved into stage 3, where the reselection needs the same
one-hot signals anyway.

Stage 3, one slot, from ``merge_count`` to ``loop_target``:

.. list-table::
   :header-rows: 1

   * - step
     - levels
     - RVT (ps)
   * - count = j, live, search or feedback select
     - 3.5
     - 150
   * - fanout to 37 bits, two buffer levels
     - 2
     - 85
   * - AND-OR of 4K candidates (metric and next target)
     - 3.5
     - 150
   * - root or continue select
     - 1.5
     - 65
   * - total (LVT about 340 ps)
     - 10.5
     - 450

The history takes the one-hot parent (OR of four children) and an AND-OR of K
parents, about the same depth. The constants of the next pass (slot and level
select, then 3r, -r, -3r and the saturation bounds, one carry-save level and
an 18 or 19-bit adder) take about 15 levels.

The merge is the longest stage at 19 levels (815 ps RVT, about 610 ps LVT);
stages 1 and 3 take 12 and 10.5 levels, because neither has two
carry-propagate adders in series any more: stage 1 merges the distance into
the metric adder and leaves the next target in carry-save form, stage 2 adds
it with the new symbol's term for every child, and stage 3 only selects.
The loop must still be LVT for the merge, which leaves about 200 ps for its
wiring and the all-to-all fanout. SLVT is kept in reserve for the merge
comparators, within the specification's 35% share, if placed timing needs it.
The merge cannot take its select (5 to 6 more levels), which is why the cuts
sit where they are.

Latency
-------

Latency from ``tree_start`` to ``srv_valid``, where d is the delay of layer 3
after ``tree_start`` (1 to 4, set by the rotation):

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - ``tree_start`` to layer 3 on the port
     - d
   * - root load into ``loop_``
     - 1
   * - wait for a free loop position
     - 0 to 2
   * - 8 passes of 3 (``srv_valid`` is the cycle after the last stage 3)
     - 24
   * - total
     - d + 25 to d + 27

At d = 1 that is 26 to 28 cycles, and at d = 4 it is 29 to 31. Counted from
layer 3 it is 25 to 27 cycles, one more than the specification's latency table
gives the tree (wait 2 and loop 24), because the root passes through the loop
register before stage 1.

Tie rule
--------

Children are ranked by distance, and on equal distance the higher symbol ranks
first in the base revision. The rule lives in the function ``higher_first`` of
``mdet_tree_enum`` and nowhere else. It decides, for one midpoint, whether the
higher of the two symbols comes first: ``(target_value >= midpoint) |
all_equal``. The ``all_equal`` input is set when r_kk is zero, because every
distance is then equal and the midpoints alone would rank by the sign of E.

The tie-break revision (ECO 2) orders candidates of equal metric by parent and
then by the lower symbol, to match the revised bit-exact model. Its patch
changes two places. The function becomes ``(target_value > midpoint) &
~all_equal``, so a target exactly on a midpoint enumerates the lower symbol
first and a zero r_kk ranks the children from -3 up. For example, a QPSK
target E = 0 ranks -1 before +1 in ECO 2 and +1 before -1 in the base. These
distance ranks still decide a decision-feedback level, which takes the rank-0
child: the nearest one, and the lower symbol on equal distance.

Equal metrics can also come from unequal distances, because the increment
drops the low four bits of D and saturates at 4,095. Two siblings tie where
their distances fall into the same step of 16, where both increments
saturate, and always when r_kk is zero. On a search level ECO 2 puts the lower
symbol first in every such case. The merge adds the rank that
``mdet_tree_order`` gives, one per parent in stage 2, instead of the
enumerator's. It counts the siblings that come before each child: a pair keeps
its distance order unless the two metrics are equal, and then the lower symbol
comes first. Siblings share the parent metric and their increments differ by
less than 4,096, so the low 12 bits of the two metrics decide. A child that is
not live comes before none of its siblings. In the hand-written case
``tie_metric`` (K = 4), survivor 1 reaches the Q level of sorted layer 1 at
metric 1,225 with E = 5 and r_11 = 9,543. Children +1 (D = 9,538) and -1
(D = 9,548) both get the increment 596, and three candidates at 833, 1,520 and
1,715 put the fourth place between them. The base keeps +1 and ECO 2 keeps -1,
which changes two of the vector's eight LLRs. The model's ``tree_search``
sorts the candidates of a search level by metric, parent and symbol under the
lower-first rule, and by metric, parent and rank under ``--tie-rule higher``,
as the base does.

The sibling order sits in stage 2, beside the merge comparators, because stage
1 has no room after its metric adders. Synthesized alone and timed at SS
without wires (1 fF loads), the enumerator's metrics arrive at 762 ps and the
merge counts of K = 4 at 782 ps, so the metric path is already as long as the
merge. Equality comparisons behind the metric adders would move the
enumerator's ranks from 694 to 993 ps. In stage 2 the equalities read the
registered metrics while the 15-bit comparators work, and the two rank bits
reach the count about when the comparisons do: the merge with the sibling
order comes to 801 ps, 19 ps more. The first child of a decision-feedback
level is still read from ``enum_rank``, so it keeps the distance order without
a change.

The midpoint change is small. Four of the five comparisons compare E with a
multiple of r_kk, where E >= M and E > M differ only in the carry into the
least significant bit of E - M, and the fifth needs a zero detect of E. The
five comparisons alone, synthesized in a scratch module that is not kept, take
412 cells before and 426 after, about 14 cells per enumerator. The sibling
order is not small. Synthesized with the flow's synthesis at the pins of its
registers (target ``eco-tiebreak-cells`` of ``eco/eco.mk``), one parent's copy
has 156 cells, most of them the 73 XOR and XNOR gates of the six 12-bit
equalities and their OR trees. ECO 2 therefore adds about 750 cells at K = 4
(745 in a trial on a floorplan database of the base netlist, with 179 gates of
the base logic removed), five times its limit of 150. A smaller edit would
narrow the rule: each of the six pairs can tie, and the increments of two
siblings can differ by up to 4,095.

The merge's own tie rule (on equal metrics the lower parent first, then the
child of lower rank) is fixed by the comparator orientation in
``mdet_tree_merge`` and by the ranks it is given. In the base these are the
enumerator's distance ranks. In ECO 2 they come from ``mdet_tree_order``, so
on a search level the merge orders candidates by metric, parent and symbol,
and ``mdet_tree_merge`` itself is not changed.

Decisions
---------

These points are not spelled out in the specification and were decided here:

- The tree uses bit 0 of the modulation (QPSK or 16-QAM levels, shift 2 or 3).
  Codes 2 and 3 only come with split 0.
- Split codes 5 to 7 search all eight levels, like split 4.
- A decision-feedback level adds the increment of the rank-0 child to the
  metric, as on a search level.
- Survivors that are not live show metric 0 and symbol fields 0.
- r_kk = 0 makes every child a tie, ranked by the tie rule.

Clock gating and reset
----------------------

``idle`` is high when no input slot waits for the loop, no loop register is
busy and ``srv_valid`` is low. The top's clock gate opens on ``tree_start``,
which always precedes the layers of y~, so ``yt_valid`` never comes while the
clock is stopped. Only the control flops (busy bits, slot flags, pointers,
``srv_valid``) are reset. A reset drops every vector in the unit.

Verification and synthesis
--------------------------

The unit testbench drives random vectors at the input timing above (layer 3 at
d = 1 to 4 cycles, frames of 8 to 40 cycles) through the clock gate model of
the top and compares every ``srv_`` field with a bit-exact reference of the
search written from the specification. The vectors mix full-range random
values, small values (most metrics equal, so the parent order decides), channel
like triangles with noise, targets placed exactly on midpoints, zero r_kk,
saturated increments, QPSK and 16-QAM with every split, and linear vectors of
every modulation. Separate runs keep the clock running and check that no
register changes while ``idle`` is high, and assert a reset in mid-traffic
with a ``tree_start`` in the first cycle after it. K = 4, 5 and 6 all pass.
The testbench is not part of the repository yet.

.. list-table::
   :header-rows: 1

   * - synthesis, K = 5
     - cells
     - flops
     - area (um2)
   * - Yosys generic (``synth``)
     - 37,630
     - 3,942
     -
   * - Yosys and ABC, ASAP7 LVT SS, no placement
     - 32,123
     - 3,969
     - 4,208

The mapped count is well above the 19,000 cells planned for the unit. About
4,000 cells are flops and about 2,700 are the enable multiplexers of the input
slots, ``loop_`` and the output register (ASAP7 has no enable flop). The merge
comparators take about 5,000, and the reselection and the enumerators most of
the rest.

Mapped like the block flow and placed alone with buffering and sizing repair
to zero margin, K = 4 gives:

.. list-table::
   :header-rows: 1

   * - RTL, K = 4
     - cells
     - area (um2)
     - slack before repair (ps)
     - slack after repair (ps)
   * - two adders in series in stage 1, ripple-carry adders
     - 25,457
     -
     -
     - -291
   * - the same with Kogge-Stone adders
     - 26,574
     - 3,753
     - -386
     - -80
   * - metric adder in carry-save form
     - 29,333
     - 4,105
     - -379
     - -11
   * - and next target in carry-save form, one adder per child in stage 2
     - 30,552
     - 4,336
     - -190
     - 0

Before the loop register was taken off ``yt_valid`` the ripple-carry mapping
was at -388 ps, and every worst path started at ``yt_valid``. With two adders
in series the worst paths ran inside stage 1, from ``loop_target`` through
E +- 3 r_kk into the metric adder; after the first change they ran through the
adder of stage 3. The worst path before repair is now the merge count of
stage 2. The two changes cost about 4,000 cells: the second metric adder and
the comparators of each child, the 3K extra next-target adders and their
registers.

Repaired to a 100 ps margin instead of zero, the last row reaches +50 ps; the
worst paths are then the metric adder of stage 1, the merge count and the
slot select of ``mdet_tree_prep``. The flow maps three-operand sums (the
metric adder, the next target of stage 2, the saturation bounds) as
ripple-carry adders after a carry-save level. Writing the carry-save level out
in the RTL makes them prefix adders, but it adds about 1,900 cells and did not
improve the repaired slack, so the RTL leaves the three-operand sums to the
flow. Icarus 13 stops on the variable-indexed slot arrays of ``mdet_tree``
(nine errors), so the four-state check at the top level cannot run on this
RTL yet.
