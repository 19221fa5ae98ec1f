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

Timing after the route and the sign-off verdict of ``mdet_tiebreak`` come
from its sign-off run.
