Runs s2 and s3: register names, port buses and ties through placement
=====================================================================

Run s2 synthesized and placed the RTL of d6a0325 with the synthesis and scan
scripts of 5d456f7 and the shift constraints of 26d1965 (``make synth`` and
``make place``, 3 threads, in the frozen outline). Run s0 is the same RTL
synthesized with the script of d6a0325, and xB a trial of the new script that
still merged equal registers; both served for cell counts only. Run s3 is s2
with ``memory -nowiden`` as well (the script of bb3ccaf), and s4 a trial
that kept constant registers too. No timing repair, clock tree or routing ran.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - logic cells (buffers and ties aside)
     - flops
     - tie cells
   * - s0, script of d6a0325
     - 160,889
     - 148,234
     - 14,141
     - 2
   * - xB, registers merged, no read-port registers, no FSM recoding
     - 161,259
     - 148,001
     - 14,132
     - 613
   * - s2, registers apart
     - 163,505
     - 149,694
     - 14,349
     - 607
   * - s3, s2 with arrays at the RTL's width
     - 163,184
     - 149,502
     - 14,349
     - 614
   * - s4, s3 keeping constant registers (``opt_dff -keepdc``)
     - 166,425
     - 152,341
     - 14,450
     - 633

Sign-off's size check counted 149,684 logic cells in s2's netlist, within
its 150,000. Every flop of s2 carries the name of its register; in s0 eight
flops had none. A first try with every ``opt`` under ``-keepdc``, which also
stops don't-care optimizations, came to 152,726 logic cells and was dropped.

Placement
---------

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - utilization
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - hold WNS (ps)
   * - s2
     - 158,233
     - 50.1%
     - -1,388
     - -2,038
     - 4,197
     - -1.0
   * - s3
     - 158,123
     - 50.2%
     - -1,756
     - -1,443
     - 4,096
     - 4.3

Both are before any timing repair, at SS in the functional mode. The whole
``make place`` took 12 minutes for s2 and 15 for s3 on a busier machine.
Scan stitching found every bus terminal by its plain name (``scan_in[3]``)
and built the same nine chains in both:

.. code-block:: text

   chain 0  clock clk       flops  1786
   ...
   chain 7  clock clk       flops  1781
   chain 8  clock ring_clk  flops    60

On s2 the floorplan check, the own scan-shift check (every chain, 0 samples
wrong) and both own checks on the synthesized netlist passed, and each
rejected its bad input. On s3 the same four checks passed again (their bad
inputs were not run a second time). On both,
CI's greps found no constraint that matches nothing and no unconstrained
endpoint (``check_setup`` printed nothing), and both supplies connected.
The pin placer warned PPL-0078 on the west edge for the channel group, as it
does on s0's netlist with single-bit ports.

Shift mode
----------

Timed with OpenSTA on s2's placed database at SS, with placement parasitics
and ideal clocks:

.. list-table::
   :header-rows: 1

   * - shift constraints
     - setup WNS (ps)
     - hold WNS (ps)
     - paths from ``rst_n``
     - paths from ``ring_rst_n``
   * - d6a0325 (5 ns input delay on the resets)
     - -9,125 (11 endpoints)
     - -31.2 (7 endpoints)
     - 6, worst -406 ps
     - 16, worst -9,125 ps
   * - 26d1965 (resets held high)
     - +364
     - -1.0 (1 endpoint)
     - none
     - none

The one hold miss left is ``scan_in[8]`` into the first SI of chain 8,
the same in the functional mode, before any hold repair.

Sign-off
--------

``signoff run --early`` on each placed database passed lock, placement
(taps), exceptions (15 exceptions, each with a reason and a matching path,
no blanket), constrained and sdc.

The other checks ran with ``--only`` from a folder that holds a run's
synthesized netlist and its placed database in the place of the final one,
so they judge the netlist before clock trees and repair:

.. list-table::
   :header-rows: 1

   * - check
     - s2
     - s3
   * - gatesim
     - all ten bench runs pass on both netlists from three random starts and
       from all ones (p4 could not bind the testbench)
     - the same
   * - structure
     - pass, 7 of 7
     - pass, 7 of 7
   * - crossings
     - 8 of 8 once both clears of the mailbox request were listed and the
       shift entry for the resets was dropped
     - 8 of 8
   * - rtl
     - 3,548 of 14,465 registers' next states differ, 123 RTL and 37 netlist
       registers unpaired; 22 arrays had been widened, so their words did not
       pair
     - 1,193 of 14,564 differ, 36 RTL registers unpaired (on the floorplanned
       netlist)
   * - size
     - pass, 149,684 logic cells
     - pass, 149,492 logic cells

In s3's RTL check no netlist register was left unpaired (p4: 6,840
registers different, with 463 RTL and 280 netlist registers unpaired). Every
difference comes through the 36 RTL registers, which synthesis removes as constant or unread, 32 of them the
second word of ``u_preproc.u_second.norm``. Keeping them (run s4) came to
152,341 logic cells, over the size limit, so the check stays open. It also
still finds the fourth matrix-ring macro only in the netlist.

Not run: timing repair, clock trees, routing, the whole sign-off run, power
and IR drop (both need the routed layout).
