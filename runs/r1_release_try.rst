Run r1: first try at release 1.0
================================

Run r1 was ``make signoff SIGNOFF_CORES=5 SIGNOFF_ARGS=--record`` on a
clean clone of 7b8f2d8, whose build folder held the databases of runs p10,
e6 and e7. It started at 08:02 UTC on 2026-12-21 and was stopped at about
09:36 by a shutdown of the machine, before the three sign-off runs had
ended. No ``report.json``, verdict line or ``runs/signoff.csv`` row came
out of it, and the build folder was lost with the machine, so every
revision has to be built again from the committed files.

Stages
------

Make took every stage of the base and both ECO revisions from its digests,
except two rules of ``flow/Makefile`` that go by file dates: the clock
reports after the tree and the base GDS were made again. Their outputs are
the same as before, but the two rules should use digests like the others.

Verdicts printed before the stop
--------------------------------

The three runs went side by side with five cores each. These group lines
had been printed when the machine stopped. DRC, routing, macros, IR drop,
goals, the record and the own checks had not ended.

.. list-table::
   :header-rows: 1

   * - group
     - ``mdet``
     - ``mdet_credit``
     - ``mdet_tiebreak``
   * - lock, size, design, structure, bench, coverage, placement, LVS,
       parasitics, corners, grid, crossings, exceptions, constrained, SDC,
       power
     - pass
     - pass
     - pass
   * - equivalence
     - pass
     - pass
     - fail, 12 registers (``runs/e7_tiebreak_routed.rst``)
   * - gate-level simulation
     - pass
     - pass
     - fail, the tie test
   * - frozen
     - nothing frozen
     - pass
     - pass
   * - mutants
     - 
     - 
     - pass
   * - electrical (slew at SS)
     - 185 pins, pending
     - 184 pins, pending
     - 215 pins, pending (worst 409.6 ps on an ECO gate)
   * - setup at SS, pending
     - -302.8 ps
     - -302.8 ps
     - -302.8 ps
   * - setup at TT, pending
     - -46.9 ps
     - -11.3 ps
     - -9.4 ps
   * - ``chan_ready`` at SS, pending
     - -228.6 ps
     - -226.1 ps
     - -228.6 ps
   * - RTL check, pending
     - 773 registers
     - 773 registers
     - 785 registers
   * - clocks, pending
     - port skew 57.6 ps at SS, clock slew 132.3 ps at TT
     - the same
     - the same

Nothing here differs from the figures of runs p10, e6 and e7 already in
their records. Release 1.0 was not made.

Views before the try
--------------------

Run vw1 was ``make views VIEW_REVISIONS=mdet`` and then
``VIEW_REVISIONS=mdet_credit`` on 7b8f2d8, on the databases of p10 and e6.
Both wrote every view (GDS, netlist, SPEF, abstract LEF, Liberty at SS, TT
and FF, and the SDC of both modes) in about 12 minutes and 3.3 GB each. The
views were not read back into a top, and those of ``mdet_tiebreak`` were not
made. They were lost with the build folder.
