Run fx2: the mailbox request from one flop
==========================================

The request into the core's two-flop synchronizer used to be the ring node's
toggle ANDed with ``node_rst_n`` and with the ring reset synchronizer's output.
On a ring reset that falls and rises between two ``ring_clk`` edges, two of
those inputs switch in opposite directions on one edge, so the gate can pulse
while the core half is already out of reset, and the core can then make the
last access twice more. Zero-delay simulation cannot show this, so the test
that fails before the mend is the crossings check with the request listed as
a plain synchroniser.

Commit 7bd33a1 drives the request from ``u_ring_node.u_request``, a flop that
takes the toggle's next value, set at once by the synchronized ring reset
together with an arm flop. ``signoff/mdet_common.toml`` lists the request as
a plain synchroniser of that flop, with no ``gated_by`` and no reset entry for
the two clears.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - ``signoff run signoff/mdet.toml --only design,bench`` (fx2_bench)
     - RTL of 7bd33a1
     - design 14 of 14, bench 14 of 14 (``ring_reset`` with its nine short ring resets among them)
   * - ``signoff run tests/cases/crossings_request_gate.toml --only crossings`` (xold)
     - RTL of 2a314a0, synthesized and floorplanned, ``floorplan.odb`` as the final database
     - fail, 7 of 9: ``node_rst_n`` and ``u_ring_reset.u_second`` reach ``u_regs.u_request_sync.first_stage`` with no entry (func), ``node_rst_n`` in shift
   * - ``signoff run signoff/mdet.toml --only crossings`` (xnew)
     - RTL of 7bd33a1 from run p18, synthesized and floorplanned, ``floorplan.odb`` as the final database
     - pass, 9 of 9
   * - ``scripts/check_reset_fanout.py``
     - ``synth.v`` of 2a314a0 and of 7bd33a1 (p18)
     - fail on the gate, pass on the flop (``doc/own_checks.rst``)

The failing run's lines:

.. code-block:: text

   FAIL  crossings    7 of 9 items passed, 56 s
         fail unlisted/func: 2 crossings with no [[crossing]] entry: node_rst_n (ring_clk) to u_regs.u_request_sync.first_stage (clk), u_ring_reset.u_second (ring_clk) to u_regs.u_request_sync.first_stage (clk).
         fail unlisted/shift: 1 crossings with no [[crossing]] entry: node_rst_n (ring_clk) to u_regs.u_request_sync.first_stage (clk).

Not checked
-----------

Both crossings runs read a floorplan database, not a routed one; the whole
sign-off of p18 runs the check on the final layout. No simulation with delays
was run, so the pulse itself was never seen, only the structure that allows
it. The testbench's ring resets keep their zero-delay checks of function.
