Run p4: first pass to GDS
=========================

Synthesis to clock trees ran at commit b92430b (RTL) with the flow of
adc7754, 8 threads, from a clean build folder. The make run stopped at the
repair after the tree on a setting that its environment lacked, so the
stages from that repair on were run by the same scripts outside make, from
the tree's database (hold repair and global route with 8 threads, detailed
route with 13). Placement and its repair ran with two script differences
from adc7754 that change only reports: the case analysis on the test pins
restored after ``repair_design``, and the per-unit worst paths read from
5,000 endpoints instead of 50,000. The synthesized netlist that sign-off
reads was synthesized again from b92430b, because a later make call
overwrote the first one with newer RTL.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - hold WNS (ps)
     - utilization
   * - placement, after repair
     - -702
     - -1,862
     - 6,255
     - 1.3 (SS)
     - 49.8%
   * - clock trees
     - -738
     - -2,057
     - 6,682
     - -119.8 (1,161 endpoints)
     - 50.0%
   * - hold repair after the trees
     - -730
     - -2,031
     - 6,673
     - 2.8
     - 50.5%
   * - global route
     - -851
     - -2,377
     - 7,030
     - -12.3 (4 endpoints, SS)
     - 50.5%
   * - detailed route, extracted
     - -877
     - -2,193
     - 6,716
     - -21.3 (362 endpoints, SS and FF)
     - 50.5%

Global routing ended with no overflow on any layer (M2 45.6%, M3 39.5%,
M4 32.8% of the derated capacity) in 2.5 minutes.

Detailed routing on M2 to M7 took 2 hours 30 minutes with 13 threads and
peaked at 47 GB, so it ran partly in swap on this 47 GB machine. The
router's violations went 44,220, 6,660, 4,514, 108, 2 and 0 over its first
six iterations. It left 1,227,115 um of wire (M2 257,185, M3 379,944, M4
291,982, M5 134,523, M6 137,611, M7 25,867 um) and 1,885,694 vias. The GDS
was streamed by KLayout from the routed DEF.

The clock trees put ``clk`` at 410 to 656 ps of insertion (246 ps of skew,
report_clock_skew at SS before routing), with the LLR buffer's branch the
latest. The SRAMs came out between 464 and 647 ps, so the placement of their
own buffers did not give the 40 ps lead the plan asked for everywhere. Hold
repair after the tree added 4,212 buffers for 2,035 failing endpoints.

Whole sign-off run
------------------

``signoff run signoff/mdet.toml -D out=build/p4`` from commit adc7754 (the
RTL and testbench of b92430b), on the routed database and its GDS:

.. code-block:: text

SIGNOFF_LINES

Own checks on the final database: scan shift through all nine chains
passed (8 x 1,808 or 1,802 flops on ``clk``, 61 on ``ring_clk``), the
targets check passed (aspect 1.500, utilization 50.5% without fill, SLVT
1.6%, port registers at 433 to 504 ps, 70 ps apart), and the floorplan
check passed once its utilization left the fill out. The four-state reset
simulation fails on p4's netlist (``llr_last`` unknown after reset), which
0b30f6a fixed; the reset fan-out check passes on it.

Diagnosis by class
------------------

.. list-table::
   :header-rows: 1

   * - class
     - seen in p4
     - fix
   * - setup
     - -877 ps at SS in ``func`` (6,714 endpoints), worst from the second
       preprocessor stage's state into a lane's operand; tree -495, matrix
       ring -451, LLR -396, rotation -354, clock-gate enables -347 (vector
       buffer) and -228 (preprocessor); ``chan_ready`` output -313 ps from a
       reset copy
     - RTL of f51cd2e and fb07a7d (registered frame decision, enables from
       flops, tree and rotation copies, registered ``ent_valid``), not yet
       through layout; the preprocessor's issue path and the tree loop
       remain; setup repair after the tree, off in p4, comes back once the
       RTL is nearer the period
   * - hold
     - 36 endpoints at SS and 352 at FF, all from ``scan_in`` to the first
       SI pin of a chain, whose input has no buffer and a minimum delay of 0
     - buffer the scan inputs and repair hold on them with the test pins
       free, as the chain links already are
   * - shift mode
     - recovery and setup from ``ring_rst_n`` at -4.5 ns and
       ``ring_rst_n`` to ``ring_out_valid`` at -9.6 ns: the shift SDC gives
       the reset pins 5 ns of input delay on a 10 ns clock
     - constrain the resets as static during shift, with a written reason
   * - slew and capacitance
     - 1,353 pins over the 320 ps limit at SS, up to 19.9 ns on 16 D pins
       of the tree's ``merge_count`` and 2.2 ns in the LLR unit
     - find the nets (long routes or a weak driver after hold repair) and
       repair design after routing as an ECO stage
   * - port buffers
     - 133 ports meet logic with no buffer
     - ``buffer_ports`` in the placement stage, outputs and inputs, with
       ``insert_buffer`` for the ports under case analysis
   * - DRC, LVS, antenna
     - drc and lvs passed; ASAP7 has no antenna rules
     - none
   * - crossings
     - one unlisted: ``node_rst_n`` gating the mailbox request into the
       core's synchronizer
     - listed as a reset crossing with its reason (signoff/mdet.toml)
   * - structure
     - 15 unread inputs, ``sym_data[127:113]``, ignored by definition
     - listed under ``[[allow]]`` with the interface reason
   * - equivalence
     - equiv passed (final against synthesized netlist); the RTL check
       found 6,840 of 14,483 registers unlike the RTL and the fourth
       matrix-ring macro only in the netlist, with 463 RTL registers and 280
       netlist registers unpaired (synthesis merges equal registers and
       drops names on some)
     - keep register names through synthesis (no merging of equal flops,
       names on every flop) and keep the fourth macro in the RTL check's
       view, then run the check again
   * - gate-level simulation, power, IR drop
     - could not run: the netlists have their port buses split into single
       bits, so the testbench does not bind
     - keep the buses whole in synthesis and teach the scan and pin scripts
       the unescaped names (a first try broke scan stitching and was
       reverted)
   * - size
     - 163,220 logic cells on p4's netlist against 150,000
     - fixed in f51cd2e and fb07a7d: 148,224 on the frozen netlist
