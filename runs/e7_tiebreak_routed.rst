Run e7: ECO 2 (tie-break order) on ECO 1's routed database
==========================================================

``make tiebreak`` at the repository's root on commit 44f2ce8, alone on the
machine apart from the hand-off views of the other two revisions (about
3 GB). make found the base and ``mdet_credit`` (run e6) up to date by their
digests, so neither was built again, made the tie-break copy
(``eco/credit.patch`` and ``eco/tiebreak.patch``, with the cases generated
again from the copy's model), synthesized it, and ran ``eco/tiebreak.tcl``
on ``build/mdet_credit/final.odb``.

``eco/tie_nets.py`` found the comparison nets by simulating the start
database's netlist. On this database it patched 20 base-rule nets with one
gate each and built the ranks of two parents again, where no net carried
a base-rule bit on its own (on run e2's stand-in it had rebuilt all four
parents):

.. code-block:: text

   tie_nets: 20 base-rule nets patched, 2 parents rebuilt
   eco: start with 418701 instances, routed
   eco: 80 gates added, 106 gates of the base rule removed
   eco tiebreak
   cells added 80 (fill 0)
   cells removed 106 (fill 268)
   start instances moved 0
   nets touched 133
   setup wns before -255.4 ps, after -255.4 ps (placement estimate)
   setup tns before -196741.1 ps, after -196871.1 ps (placement estimate)
   hold wns before 2.5 ps, after 2.5 ps (placement estimate)
   eco: wires of 409 nets destroyed

The 80 gates went onto free sites within 1 um of where the script put
them, and no start cell moved. Detailed routing then ran over the whole
die with the other wires kept, and had no pin-access error:

.. code-block:: text

   [INFO DRT-0267] cpu time = 01:51:17, elapsed time = 00:13:58, memory = 6469.75 (MB), peak = 6535.23 (MB)
   [INFO DRT-0199]   Number of violations = 1549.
   [INFO DRT-0267] cpu time = 05:49:30, elapsed time = 00:50:24, memory = 45395.70 (MB), peak = 47710.69 (MB)
   [INFO DRT-0199]   Number of violations = 167.
   [INFO DRT-0199]   Number of violations = 118.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 12:12:46, elapsed time = 01:48:01, memory = 43700.41 (MB), peak = 47710.69 (MB)

The route took 1 h 48 min on 8 threads, the first two iterations over the
whole die 50 and 53 minutes of it, with 48 GB resident and 8 to 14 GB in
swap (two swap files of 16 GB). The first iteration left four times as many
violations as ECO 1's (1,549 against 398), as the change is spread over the
enumerators, and the router cleared them in four iterations. The wire
length came out at 1,163,780 um (ECO 1: 1,161,923 um) with 1,790,558 vias.

eco/fill.tcl placed 406 fill cells (prefix ``ECO2_FILL_``), wrote the
netlist, DEF and SPEF, and read the database back, and the GDS was
streamed. The whole ``make tiebreak`` took 2 h 22 min, from 05:36 to 07:58.

Equivalence: failed
-------------------

The revision's sign-off run in ``make signoff`` on a clean checkout of
7b8f2d8 found the routed netlist different from the synthesized patched
RTL, and the gate-level simulation of the tie test failed with it:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 1822 s
           fail registers: 12 of 14830 registers' next states differ from the synthesised netlist: u_tree.enum_rank[0], u_tree.enum_rank[16], u_tree.enum_rank[18], u_tree.enum_rank[19], u_tree.enum_rank[20] and 7 more
   FAIL  gatesim      23 of 24 items passed, 1797 s
           fail final/test=ties,cases=cases: fails from seed1, seed2, seed3, ones: BENCH FAIL ties: ties vector 19 beat 1 expected 85f8617e17e1 last 1 got 85f8617dd7e1 last 1 (cycle 1122)
   PASS  frozen       9 of 9 items passed, 1852 s

The twelve registers are ranks of parents 0 and 2 (``enum_rank`` bits 0 to
7 and 16 to 23), the two parents whose base-rule nets the script patched
one gate each. The ranks of parents 1 and 3, built again from the new rule,
are proved equal. ``eco/tie_nets.py`` takes a net as the base rule of a
midpoint when its values equal ``(e >= m) | flat`` over 4,096 random
patterns, and it found up to three such nets a midpoint here. Synthesis
shares some of them with logic in which the patched RTL keeps ``e >= m``,
so the gate that replaced them changed that logic too. On run e2's
stand-in no such net was found and all four parents were built again, which
is why the equivalence check passed there.

The fix (b4a3622) builds every parent's ranks again and patches no net.
On this revision's start netlist ``eco/tie_nets.py`` then reports
``tie_nets: 4 parents rebuilt``. Whether the revision built that way is
equivalent is checked first on the edited database without the detailed
route (``ECO_TRIAL``), and the revision then needs ``make tiebreak`` and
its sign-off again, about four hours on this machine.

Trial e8t: the fixed script without the detailed route
------------------------------------------------------

``eco/tiebreak.tcl`` of b4a3622 with ``ECO_TRIAL=1`` on e6's database, in
``build/tiebreak_try``, four threads, beside the sign-off runs:

.. code-block:: text

   tie_nets: 4 parents rebuilt
   eco: 121 gates added, 174 gates of the base rule removed
   cells added 121 (fill 0)
   cells removed 174 (fill 245)
   start instances moved 0
   eco: trial, detailed routing skipped

121 cells are within the specification's 150. The edited database,
unrouted, was copied to ``final.odb`` in that folder for an equivalence
run (``signoff run signoff/mdet_tiebreak.toml -D out=build/tiebreak_try
--only equiv``).

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 136 s
           note: compared only with scan_en = 0

So the edits of the fixed script are equivalent to the synthesized patched
RTL, register for register. The trial has no detailed route, fill, GDS or
timing, and the frozen and gate-level checks were not run on it. The
revision still needs ``make tiebreak`` with this script (about 2 h 20 min)
and its sign-off run (about 1 h 40 min).

