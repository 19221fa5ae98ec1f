Own sign-off checks
-------------------

``signoff`` judges function, timing, layout and the decks, but some targets
of the specification lie outside it. Four short scripts of our own cover
them, and the design is signed off only when they pass as well. Each prints
``OWN CHECK PASS name`` as its last line, or ``OWN CHECK FAIL name:`` with
the first reason, and exits non-zero on any miss. A missing file or tool,
an unparsed line and a time-out are misses too. Each check has a bad input
in ``tests/cases/`` that it must reject, and ``flow/own_checks.mk`` gives
both runs as make targets (``own-checks`` and ``own-checks-bad``).
The targets take the final database as a prerequisite of the flow, whose
stages go by digests that include their thread count: call them with the
``NUM_CORES`` that built the database (12, pinned in ``flow/settings.mk``),
or make runs the flow again from the floorplan and clears the routed
database.

.. list-table::
   :header-rows: 1

   * - check
     - script
     - reads
     - bad input
   * - ``scan_shift``
     - ``scripts/scan_shift.sh``
     - final database, the flow's chain report
     - ``scan_shift_bad.tcl``
   * - ``reset_x``
     - ``scripts/reset_x.sh``
     - synthesized netlist
     - ``reset_x_bad.args``
   * - ``targets``
     - ``scripts/check_targets.tcl``
     - final database, ``scripts/targets.tcl``
     - ``targets_tight.tcl``
   * - ``reset_fanout``
     - ``scripts/check_reset_fanout.py``
     - synthesized netlist
     - ``reset_fanout_bad.v``

The two simulations use the kit's Verilog cell models, which exist for RVT
only. ``scripts/cell_models.sh`` renames them for the LVT and SLVT cells and
gives flop and latch outputs 10 ps of delay. The clock buffers and gates keep
zero delay, so every flop samples before any of them changes.

Scan shift
~~~~~~~~~~

``scripts/scan_netlist.tcl`` walks the nine chains in the database from
``scan_in[i]`` along the SI pins, through buffers and inverters, to the gate
that drives ``scan_out[i]``, through the port buffer that placement puts in
front of the pin. It takes each chain's length and polarity from
the walk and compares the lengths with the flow's chain report. It then
writes the netlist of the shift cone: the fan-in of every SI, SE and clock
pin and of ``scan_out``, cut at the D pins of the scan flops and at the
macros. The clock tree, the clock gates with their enables and the scan
enable tree stay whole. A cut D pin floats, so a flop that does not select
SI in the simulation shifts X and the check fails.

``scripts/port_wrapper.py`` then wraps that netlist in a module with the
same port buses, declared with the netlist's own ranges, which the testbench
instantiates. The reset check uses the same wrapper on the synthesized
netlist. Both netlists keep the RTL's buses, so the wrapper is a formality
there, but it still takes a netlist whose ports are single bits.

The testbench holds ``test_mode`` and ``scan_en`` high and both resets high
for the whole shift, as the interface description requires (section Scan
test) and the shift constraints assume. It runs both clocks at the shift
period of 10 ns and shifts a random pattern into all nine chains at once for
the longest chain plus 100 cycles.
After k edges a chain of length L must still show X for k < L, and after
that the bit that entered at edge k - L + 1, inverted once for each
inverting stage. So every bit out is checked, and the length is checked
exactly.

Four-state reset
~~~~~~~~~~~~~~~~

Icarus 13 did not elaborate the RTL with the two-stage preprocessor. It
stopped with 101 errors on variable-indexed arrays in ``mdet_tree``,
``mdet_llr_tree``, ``mdet_llr``, ``mdet_preproc`` and the second stage's
module, so the check simulates the synthesized netlist with the cell models
and ``rtl/macro_models/``. Gates
carry an X on through a mux or a reset term where an RTL ``if`` would pick a
branch, so the netlist is the stricter place for this check.

Every input but the two resets is held at 0, since the modem drives all of
them. ``rst_n`` and ``ring_rst_n`` are low from time 0 for 60 core cycles
and released after a falling edge of their own clock. From then on
``sym_ready``, ``chan_ready``, ``llr_valid``, ``llr_last`` and ``scan_out``
are sampled before every rising edge of ``clk`` for 400 cycles, and
``ring_out_valid`` before every rising edge of ``ring_clk``. Any X or Z is a
miss. The bad input leaves ``rst_n`` undriven.

Targets
~~~~~~~

``scripts/check_targets.tcl`` loads the database with the flow's slow corner
and functional constraints and measures:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - source of the limit
   * - die aspect ratio
     - 1.5 +- 0.02
     - specification
   * - utilization (cells, taps and macros over the core)
     - 46 to 70%
     - specification (46% at RTL freeze), upper bound our own
   * - SLVT share of the standard cells
     - at most 35%
     - specification
   * - spread of the ``clk`` network delay over the port registers
     - none
     - reported only
   * - largest ``clk`` network delay at a port register
     - none
     - reported only

The outline is sized from the synthesized area at 46%, and the flow only adds
cells, so a figure below 46% means an outline larger than the specification's.
The port registers are the flops at the ends of paths from ``sym_*``,
``chan_*`` and ``llr_ready`` and at the starts of paths to ``sym_ready``,
``chan_ready`` and ``llr_*``. The specification fixes neither their skew nor
their insertion delay, and the clocks check of ``signoff`` already holds each
of them near the mean arrival, so both figures are printed without a bar
until a limit is set in ``scripts/targets.tcl``. On a database without a
clock tree (``clk`` reaching clock gates or flops without a buffer) the
check fails. The macro edges and the pin sides are checked by
``scripts/check_floorplan.tcl``, which ``own-targets`` runs on the same
database.

Reset fan-out
~~~~~~~~~~~~~

Each reset synchronizer (``u_core_reset``, ``u_ring_reset``,
``u_ring_reset_core``) must reach only the D pins of ordinary flops, through
buffers and inverters, or the port gates of ``sym_ready``, ``chan_ready``,
``llr_valid`` and ``ring_out_valid``. The same holds for the output of each
of those first flops. The script reads pin directions from the kit's LEF,
finds the test_mode mux as the gates that synthesis names after
``mdet_reset_sync``, and also checks that each first stage drives only its
second stage. A gate counts as a port gate when every path from it ends at
one of those four outputs. The bad input is a small netlist in which the
core reset reaches a clock-gate enable and the first flop after the ring
reset in the core feeds synchronous reset logic.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
     - time
   * - ``scan_shift``
     - run p3, ``repair.odb``
     - pass: chains of 7 x 1,807, 1,804 and 59 flops, every sample right
     - 4 min 43 s
   * - ``scan_shift``
     - run p4, RTL of commit b92430b, ``place.odb``
     - pass: chains of 7 x 1,808, 1,802 and 61 flops
     - 4 min 44 s
   * - ``scan_shift``
     - run p4, RTL of commit b92430b, ``cts.odb``
     - pass: 16,396 instances in the shift cone, the clock tree included; 101 to 1,848 pattern bits out of each chain, no sample wrong
     - 5 min 4 s
   * - ``scan_shift``
     - run p4, RTL of commit b92430b, ``cts.odb`` with ``scan_shift_bad.tcl``
     - fail: chain 3 known after 1,807 edges instead of 1,808, 56 samples wrong
     - 4 min 55 s
   * - ``scan_shift``
     - run sl1, p11's ``cts.odb`` with the chains ordered by clock leaf (``scan_restitch``)
     - pass: chains of 7 x 1,843, 1,836 and 60 flops, 16,664 instances in the shift cone, no sample wrong
     - 5 min 34 s
   * - ``scan_shift``
     - run sl1, the same database with ``scan_shift_bad.tcl``
     - fail: chain 3 known after 1,842 edges instead of 1,843, 56 samples wrong
     - 5 min 24 s
   * - ``scan_shift``
     - run sl1, the same chains after the hold repair after the tree (``post_cts.odb``)
     - pass: 16,979 instances in the shift cone, no sample wrong
     - 5 min 24 s
   * - ``reset_x``
     - run p4, RTL of commit 8a96458, ``synth.v``
     - fail: ``llr_last`` unknown in all 400 cycles, every other output known
     - 56 s
   * - ``reset_x``
     - run p4, RTL of commit 8a96458, ``synth.v`` with ``reset_x_bad.args``
     - fail: ``sym_ready`` and ``chan_ready`` unknown as well
     - 1 min 29 s
   * - ``targets``
     - run p3, ``repair.odb``
     - fail: no clock tree; aspect 1.500, utilization 49.6%, SLVT 1.9%
     - 1 min
   * - ``targets``
     - run p4, RTL of commit b92430b, ``cts.odb``
     - pass: aspect 1.500, utilization 50.0%, SLVT 1.6%; 298 port registers at 435.6 to 505.2 ps (mean 460.7 ps, spread 69.6 ps)
     - 1 min 48 s
   * - ``targets``
     - run p4, RTL of commit b92430b, ``cts.odb`` with ``targets_tight.tcl``
     - fail: SLVT 1.6% over 0.5%
     - 1 min 52 s
   * - ``check_floorplan.tcl``
     - run p4, RTL of commit b92430b, ``cts.odb``
     - pass, macro edge rule included
     - 29 s
   * - ``check_floorplan.tcl``
     - run p3, ``place.odb`` with ``floorplan_bad.tcl``
     - fail: five items, among them the matrix bank off the north edge
     - 1 min
   * - ``reset_fanout``
     - run p18, RTL of commit 7bd33a1, ``synth.v``
     - pass: the request flop and its arm flop on ``ring_rst_ring_n`` by name, 20, 1 and 1 second flops, and 4 port gates
     - 6 s
   * - ``reset_fanout``
     - RTL of commit 2a314a0, ``synth.v``
     - fail: one load, the gate of the mailbox request on ``ring_rst_ring_n``
     - 6 s
   * - ``reset_fanout``
     - run p4, RTL of commit b92430b, ``synth.v``
     - pass: one first flop after each synchronizer, then 12, 1 and 1 flops, and 4 port gates
     - 17 s
   * - ``reset_fanout``
     - run p4, RTL of commit 8a96458, ``synth.v``
     - fail: one load, the gate of ``mb_req_toggle`` on ``ring_rst_ring_n``
     - 16 s
   * - ``reset_fanout``
     - run p3, ``synth.v`` (RTL before commit b92430b)
     - fail: 617 loads, for example ``core_rst_n`` on ``u_regs._61_`` pin A
     - 17 s
   * - ``reset_fanout``
     - ``reset_fanout_bad.v``
     - fail: both planted loads
     - 1 s

``llr_last`` is the top bit of the output register's word, which has no
reset, so it is X until the first beat leaves. The check counts it as a
control output, so it fails until that bit is reset.

The ring reset synchronizer's output sets the mailbox request flop and its
arm flop in the ring node asynchronously, so that the request falls at once.
``reset_fanout`` allows these two SETN pins by name and no other load.

Gaps
~~~~

The shift simulation checks shift only. Capture, the functional paths
through the scan flops and shift timing are not simulated. Both clocks share
one waveform, so the simulation does not tell which clock a chain is on
(``scripts/check_floorplan.tcl`` checks that). It has run on databases up
to clock tree synthesis so far, because no final database exists yet. The
four-state simulation runs without traffic. With ``ring_rst_n`` left
undriven on the netlist of commit b92430b, ``ring_out_valid`` still stayed
0, because no frame arrived, so only the core reset serves as the bad input.
The clock figures of ``targets`` are taken on placement parasitics at the
slow corner, as the setup check sees the capturing clock (early derate), not
on extracted parasitics.
