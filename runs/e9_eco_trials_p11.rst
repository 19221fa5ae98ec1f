Trials e9t and e10t: both ECO scripts on run p11's database
===========================================================

Run p11 is the base built again from commit aff5bef, whose RTL differs from
the database that ECO 1 and ECO 2 were routed on (p10). Before its detailed
route ended, both ECO scripts were tried on a copy of its global-route
database, to see that they find their nets in the new netlist and that
their edits are still equivalent to the patched RTL. Both ran with
``ECO_TRIAL=1`` (no detailed route) at four threads beside p11's late
repair stage, in ``build/ecotry``, each as
``make -f flow/Makefile openroad-script SCRIPT=eco/NAME.tcl`` with
``ECO_START`` at the start database. The patched copies were made by
``make -f eco/eco.mk eco-credit-src eco-tiebreak-src`` and synthesized in
place, as the root Makefile does.

Edits
-----

ECO 1 on p11's global-route database (``eco/credit.tcl``, commit
aff5bef's scripts):

.. code-block:: text

   eco: 6 flops into chain 5 ahead of llr_data\[7\]$_DFFE_PP_
   eco: 6 hold buffers
   cells added 56 (fill 0)
   cells removed 1 (fill 136)
   start instances moved 0
   nets touched 60

The removed cell is a repair buffer whose loads the edit took over, which
the script sweeps. ECO 2 on e9t's edited database (``eco/tiebreak.tcl``):

.. code-block:: text

   tie_nets: 4 parents rebuilt
   eco: 121 gates added, 169 gates of the base rule removed
   cells added 121 (fill 0)
   cells removed 169 (fill 417)
   start instances moved 0
   nets touched 166

Equivalence
-----------

``signoff run signoff/mdet_credit.toml -D out=build/ecotry/credit --only
equiv`` and the same for ``mdet_tiebreak`` on e10t's database, each with
the edited database copied to ``final.odb``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 112 s          (e9t, mdet_credit)
   FAIL  equiv        6 of 7 items passed, 130 s          (e10t, mdet_tiebreak)
           fail pending/registers: nothing fails under the pending row
           mdet_tiebreak:equiv:registers: remove the row

Every register of both revisions is proved equal to its synthesized patched
RTL. The one failed item of e10t is the pending row for the register
misses of the routed run e7, which is kept until a routed ECO 2 revision
passes.

What was not run
----------------

No detailed route, fill, GDS, timing after routing, frozen check or
gate-level simulation was run on either trial. The placement estimates in
the scripts' summaries (setup -248.3 ps before and after) are those of the
start database's placement parasitics, not of its global routes.

Trial e11t: ECO 1's port-buffer walk on p11's final database
------------------------------------------------------------

Release run r5 kept ECO 1's frozen-placement miss: on p11's database the
script removed ``input807``, the port buffer of ``llr_ready``, because a
hold buffer stood between the pin and it (``runs/release_1.0.rst``).
Main's script follows the chain of single buffers from the pin to its
end (1cb4894). Trial e11t ran ``eco/credit.tcl`` of 67d9f99 with
``ECO_TRIAL=1`` (no detailed route) at three threads on p11's
``final.odb``, the start of the release's ECO 1, in a build folder of its
own:

.. code-block:: text

   make -f flow/Makefile openroad-script SCRIPT=eco/credit.tcl OUT=build/e11t \
     CORNERS="slow fast" ECO_START=.../p11/final.odb \
     ECO_CHAIN_REPORT=.../p11/reports/scan_chains.txt ECO_TRIAL=1 NUM_CORES=3

.. code-block:: text

   eco: start with 417225 instances, routed
   eco: 6 flops into chain 5 ahead of llr_data\[7\]$_DFFE_PP_
   eco: 5 hold buffers
   eco credit
   start instances 417225
   cells added 55 (fill 0)
   cells removed 0 (fill 152)
   start instances moved 0
   nets touched 60
   setup wns before -205.5 ps, after -205.5 ps (placement estimate)
   hold wns before -0.5 ps, after -0.5 ps (placement estimate)
   eco: trial, detailed routing skipped

No start cell is removed now, so ``input807`` stays (release: 56 added,
1 removed, 6 hold buffers). The trial shows the script's own count only:
no equivalence, frozen-placement check or gate-level simulation was run
on its database, and it was not routed.

Trials e13t to e16t: both ECO scripts on p12's global route
-----------------------------------------------------------

Run p12, the next base, reached global route with a netlist that differs
from p11's (the preprocessor's reset copies), so both ECO scripts were
tried on its ``global_route.odb`` with ``ECO_TRIAL=1`` at three threads,
each in a build folder of its own, as above:

- e13t, ``eco/credit.tcl`` of b7d5127 on p12's global route: 54 cells
  added, 1 removed, none moved. The removed cell was ``hold11083``, a hold
  buffer right behind the port buffer ``input806`` on the ``llr_ready``
  net (the pin, ``hold11082``, ``input806``, then ``hold11083`` and
  ``u_llr_out._114_``; read from the database by a small OpenROAD
  script): the script moved the loads behind it to the sent beat and
  swept it as a buffer without loads.
- e14t, ``eco/tiebreak.tcl`` on e13t's database: 4 parents rebuilt, 121
  gates added and 164 base-rule gates removed, none moved (release: 169
  removed, on p11's netlist).
- 92da87e changes ECO 1's script so that the gates and buffers right
  behind the port buffer take the sent beat at their own pins, and a
  buffer there keeps its loads.
- e15t, ``eco/credit.tcl`` of 92da87e on p12's global route: 54 cells
  added, none removed, none moved.
- e16t, the same script on p11's ``final.odb``: 55 cells added, none
  removed, none moved, as e11t.

As with e11t, these are the scripts' own counts. None of these databases
was routed, checked for equivalence or simulated.
