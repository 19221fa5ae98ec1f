Run e1: ECO 1 (credit counter) on a trial database
==================================================

No routed database of the frozen design exists yet, so ``eco/credit.tcl``
was tried on a stand-in: the clock-tree database of a flow run on commit
486c686, whose RTL differs from the frozen design only in the matrix ring
(the output stage and the enumerators are the same). We global-routed it
with ``flow/global_route.tcl`` (fill, then global route, 3 min on 2 threads)
and gave the result, 405,104 instances with fill, to the script as its
start. That database had no repair after the tree, so its hold figures are
those of an unrepaired design. The patched RTL of the same commit was
synthesized in full with ``flow/synth.tcl`` as the reference for the
equivalence check.

The script added the gate list of ``eco/credit_cells.tcl`` (6 flops and 40
gates from the synthesized patched ``mdet_llr_out``) and four gates by hand:
the ``sent`` AND, which took over the two gates that ``llr_ready`` reached
(``load_output`` and the skid entry's enable), and an AND behind each of
``llr_valid``, ``llr_last`` and ``llr_out_idle``. The flops hang on the
nearest leaf of ``llr_out_clk`` and went into chain 5 ahead of the nearest
scan flop (``llr_data[18]``), which made that chain 1,766 flops long.

.. code-block:: text

   eco: hold slack at u_llr_out.credits\[3\]$_SDFF_PN1_/D 4.444195 ps
   eco: hold slack at u_llr_out.has_credit$_SDFF_PN1_/D 4.070855 ps
   eco: 7 hold buffers
   eco: legalizer found no room with 20 sites and 1 rows of fill cleared
   cells added 57 (fill 0)
   cells removed 0 (fill 349)
   start instances moved 0
   nets touched 60

Five of the hold buffers went on ``credit_return``'s D pin, which takes
``llr_ready`` straight from its port buffer, and one each on
``credits[3]`` and ``has_credit``, which were under the 5 ps margin. The
legalizer needed fill cleared 60 sites either side of each new cell and two
rows up and down.

.. list-table:: Slack at SS (setup) and FF (hold), placement estimates
   :header-rows: 1

   * - figure
     - start
     - after ECO 1
   * - setup WNS (ps)
     - -616.2
     - -616.2
   * - setup TNS (ns)
     - -973.9
     - -971.5
   * - hold WNS (ps)
     - -129.3
     - -129.3

Setup improves slightly because ``llr_ready``, which arrives 660 ps into the
cycle, no longer reaches the hold enables of the output register.

Two faults of the script were found and fixed on the way. Hold buffers
were given their place in database units where ``insert_buffer`` wants
microns, so the legalizer could not place them. Fill placed again in the
ECO's own session took over start cells: the written database no longer
read back (an assertion on an MTerm index in the block), the DEF connected
fill instances to signal pins, and the summary showed 314 start cells gone,
as many as the fill placed. The fill step now runs in ``eco/fill.tcl``, in
a session of its own, and checks that its database reads back; on this
database it still fails that check, so the re-filled result is not usable
yet. The database before fill (``eco.odb``) reads back, and the checks
below ran on it.

Sign-off's ``frozen`` and ``equiv`` checks ran on that database against the
stand-in (``signoff run signoff/mdet_credit.toml --only equiv,frozen`` with
``out``, ``start`` and ``copy`` pointed at the trial folders). The first try
stopped in Yosys, because the ``sent`` gate and its net had the same name;
the gate is now ``credit_sent_and``, and the database was renamed to match.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 181 s
           note: clock_tree: frozen.except allows 6 changes
   FAIL  equiv        5 of 6 items passed, 370 s
           fail registers: 19 of 14200 registers' next states differ from the
           synthesised netlist: u_llr.scaled_sum[1][0], ...
           note: 13 registers of the final netlist have no partner:
           u_llr.scaled_sum[4][0], ...

The frozen figures are 57 cells added, none removed, resized or moved
(fill is not counted). Every register of ``u_llr_out``, the six new ones
among them, is proved equal to the resynthesized patched RTL. The 19
registers that differ and the 13 without a partner all belong to
``u_llr.scaled_sum`` (and six ``beat_data`` bits are unmatched), which the
ECO does not touch: our synthesis of the stand-in's RTL merged those
registers differently from the synthesis that made the stand-in. We did not
run the same check between the stand-in and an unpatched synthesis to show
that they were there before the ECO.

The own scan shift check (``scripts/scan_shift.sh``) on that database with
the ECO's chain report shifted every chain, chain 5 with its 1,766 flops
among them, and ended ``SHIFT PASS``, but the check as a whole failed on its
chain walk: ``chain 0 does not reach scan_out[0]``. Chain 0 is not touched
by the ECO, and the stand-in itself fails the walk in the same way (the
same check on the start database: ``SHIFT PASS``, then ``chain 0 does not
reach scan_out[0]``), so this comes from the stand-in's own chain ends, not
from the ECO.

What was not run: detailed routing, extraction, the GDS and the whole
sign-off, since the start had no detailed routes. The wire destruction and
``detailed_route`` steps of the script run only on a routed start and have
not run yet.
