Preprocessor storage probe
==========================

The second single engine (8679dcd) spends most of its cells on selecting
operands from the block state and on writing results back into it. Before
writing a third engine, we sketched a storage without either and measured
its parts, to see whether a unit of at most 25,000 cells (18,000 planned)
is within reach at the rate of 96 cycles per estimate.

Sketch
------

Each slot keeps the eight half columns of A (upper and lower four entries of
each column, 128 bits) in a ring that moves one place every cycle. The four
lanes read the record at place 0 and write their results into the record
that enters place 4, four cycles later, so only the registers of place 4
have a second and a third source (the result and the load at the take).
Norms, R, the scalars and an entry buffer (weights or filter, written by
lane r in row r) sit beside the ring, each word written from one source. The
lanes have two real multipliers each and take a complex product in two
cycles, so there are eight multipliers in all. A pivot swaps two entries of
the permutation register and moves no data. The pivot column therefore
passes place 0 at a cycle that depends on the data, which a fixed program
cannot follow without waiting a whole revolution. The sketch left this
open, because the sizes below decided the matter first.

Parts
-----

Every part was synthesized alone with the flow's mapping (``synth -booth
-noabc``, the Kogge-Stone adder map, flop mapping to the SS LVT library, ABC
at 1,017 ps with the flow's driving cell, load and cells not to use),
flattened, with no scan and no buffering. The probe modules were written
for this run only and are not kept.

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - flops
   * - 12 x 12 multiplier, registered operands and product
     - 695
     - 48
   * - 16 x 16 multiplier, the same
     - 1,237
     - 64
   * - 16 x 21 multiplier, the same
     - 1,671
     - 74
   * - 1,024 register bits, one source and an enable
     - 4,416
     - 1,024
   * - 1,024 register bits, two sources and hold
     - 3,648
     - 1,024
   * - 1,024 register bits, three sources and hold
     - 6,642
     - 1,024
   * - one slot, ring storage as sketched
     - 8,083
     - 2,254
   * - the same, ring in alternate polarity, every written word behind a
       clock gate (53 clock gates)
     - 4,747
     - 2,254
   * - lane with two multipliers (16 x 21) and a three-input sum
     - 5,003
     - 266
   * - ``mdet_preproc_lane`` (three multipliers, 8679dcd)
     - 7,859
     - 463
   * - ``mdet_preproc_isqrt``
     - 1,289
     - 88
   * - ``mdet_preproc_idiv``
     - 1,320
     - 96

The library has only the ``DFFHQN`` flop with an inverted output, so a
register whose output is not absorbed by the logic behind it costs a flop
and an inverter, and an enable adds about two cells a bit (``AO21`` and
``NOR2``). Storing every other place of the ring inverted removes the
inverters of the shift, and a clock gate per written word removes the
enable, which together take the slot from 8,083 to 4,747 cells.

Projection
----------

.. list-table::
   :header-rows: 1

   * - part
     - four lanes (8 multipliers)
     - three lanes (6 multipliers)
   * - two slots (the leaner probe)
     - 9,494
     - 9,494
   * - two-multiplier lanes
     - 20,012
     - 15,009
   * - square root and two dividers
     - 3,929
     - 3,929
   * - sum of the measured parts
     - 33,435
     - 28,432

The input register, the program, the central sum, the pivot, the
writeback rounding and the selects between the two slots come on top and
were not probed. With four lanes the arithmetic alone is 23,941 cells, 96%
of the budget. Three lanes are over the budget too, and could not hold the
rate in any case: with complex products of four real multiplications, a
linear block needs about 490 real products (a wide product counted twice),
so six multipliers would be busy in 86% of the cycles of a 96-cycle period,
while the second engine's busiest lane was busy in 59 of 92 cycles. Two of
the second engine's three-multiplier lanes (15,718 cells) would need about
420 real products in 576 multiplier cycles (73%), and with the slots and
units they also come to 29,141 cells. No
organization of the state therefore brings the unit under 25,000 cells with
these multipliers.

Rate
----

A ring record can be read only as it passes place 0, so an operation on
a record that a lane has just written issues one revolution (eight cycles)
after the writing one, against four cycles in the second engine. The cycle
model with that readiness for every lane result
(``model/preproc_schedule.py --period 200 --lane-ready 8``, a lone block
with no neighbour) ends a linear block at phase 185, or 206 with central
results readable after eight cycles (``--central-ready 8``), and at a period
of 96 it finds no place for the block within two periods (``--period 96
--lane-ready 8``). Even a readiness of 6 gives 188 at a period of 96, the
last phase that two slots allow. The model does not hold the lanes to the
ring's visit times, so these figures are optimistic.

Outcome
-------

The projected unit is above 33,000 cells before its control, and the ring
storage would also need a third slot for the rate. The third engine was
therefore not written, and the second engine stays on the branch.
