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

``signoff run signoff/mdet.toml -D out=build/p4 -j 12`` from commit adc7754
(the RTL and testbench of b92430b), on the routed database and its GDS, took
88 minutes. It ended in SIGNOFF FAIL with 17 checks passed, among them
routing, drc and lvs, and 12 failed. Its own lines, with the failing items:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   FAIL  size         1 of 2 items passed, 112 s
           fail cells: 1.6322e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
   PASS  design       14 of 14 items passed, 137 s
   PASS  bench        14 of 14 items passed, 158 s
   FAIL  structure    5 of 6 items passed, 166 s
           fail unread_input: 15 unread inputs not listed under [[allow]] what = "unread_input": sym_data[113], sym_data[114], sym_data[115], sym_data[116], sym_data[117] and 10 more
   ERROR gatesim      0 of 2 items passed, 171 s
           error synth/build: the synth netlist lacks the RTL's ports sym_data, chan_data, llr_data, ring_in_data, ring_out_data and 2 more
           error final/build: the final netlist lacks the RTL's ports sym_data, chan_data, llr_data, ring_in_data, ring_out_data and 2 more
   PASS  coverage     3 of 3 items passed, 212 s
   PASS  placement    4 of 4 items passed, 330 s
   PASS  equiv        6 of 6 items passed, 373 s
   FAIL  crossings    7 of 8 items passed, 512 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: node_rst_n (ring_clk) to u_regs.u_request_sync.first_stage (clk). Mend the design, or list them (drafts in /var/cache/mdet-build/signoff/mdet/crossings/unlisted.toml)
   PASS  mutants      2 of 2 items passed, 532 s
   PASS  grid         7 of 7 items passed, 587 s
   FAIL  rtl          4 of 6 items passed, 1032 s
           fail registers: 6840 of 14483 registers' next states differ from the RTL: u_llr.operand_layer[1][0], u_llr.operand_layer[2][0], u_llr.operand_layer[2][1], u_llr.operand_layer[3][0], u_llr.operand_layer[3][1] and 6835 more
           fail macros: only in the final netlist: u_mat_ring.g_macro[3].u_macro.u_macro (fakeram7_64x256)
   ERROR power        0 of 1 items passed, 1550 s
           error run: the final netlist lacks the RTL's ports sym_data, chan_data, llr_data, ring_in_data, ring_out_data and 2 more
   ERROR ir           0 of 1 items passed, 1550 s
           error run: the final netlist lacks the RTL's ports sym_data, chan_data, llr_data, ring_in_data, ring_out_data and 2 more
   PASS  lvs          7 of 7 items passed, 1663 s
   PASS  drc          3 of 3 items passed, 2114 s
   PASS  macros       15 of 15 items passed, 2230 s
   FAIL  electrical   6 of 13 items passed, 2292 s
           fail slew/func/SS: 1353 pins over; worst u_tree.merge_count[59]$_DFF_P_/D 19.94 ns (at most 0.32), u_tree.merge_count[29]$_DFF_P_/D 19.91 ns (at most 0.32)
           fail slew/func/TT: 216 pins over; worst u_tree.merge_count[59]$_DFF_P_/D 19.95 ns (at most 0.32), u_tree.merge_count[29]$_DFF_P_/D 19.92 ns (at most 0.32)
           fail slew/func/FF: 206 pins over; worst u_tree.merge_count[59]$_DFF_P_/D 19.96 ns (at most 0.32), u_tree.merge_count[29]$_DFF_P_/D 19.93 ns (at most 0.32)
           fail slew/shift/SS: 1353 pins over; worst u_tree.merge_count[59]$_DFF_P_/D 19.94 ns (at most 0.32), u_tree.merge_count[29]$_DFF_P_/D 19.91 ns (at most 0.32)
           fail slew/shift/TT: 216 pins over; worst u_tree.merge_count[59]$_DFF_P_/D 19.95 ns (at most 0.32), u_tree.merge_count[29]$_DFF_P_/D 19.92 ns (at most 0.32)
           fail slew/shift/FF: 206 pins over; worst u_tree.merge_count[59]$_DFF_P_/D 19.96 ns (at most 0.32), u_tree.merge_count[29]$_DFF_P_/D 19.93 ns (at most 0.32)
           fail port_buffers: 133 ports meet logic with no buffer or pad between: chan_ready, chan_valid, llr_valid, ring_out_valid, ring_rst_n and 128 more
   PASS  parasitics   3 of 3 items passed, 2303 s
   FAIL  slack        21 of 45 items passed, 2308 s
           fail setup/func/SS: -0.87739 ns (at least 0), u_preproc.u_second.state[4]$_SDFFE_PN0P_/QN to u_preproc.g_lane[3].u_lane.factor_b2[21]$_DFFE_PP_/D; 6714 of 30377 endpoints miss, by 2192 ns in all
           fail output_setup/func/SS: -0.31286 ns (at least 0), preproc_rst_n$_DFF_P_/QN to chan_ready; 2 of 61 endpoints miss, by 0.4345 ns in all
           fail hold/func/SS: -0.033187 ns (at least 0), scan_in[5] to u_preproc.u_second.down_norm[0][5]$_DFFE_PN_/SI; 36 of 30375 endpoints miss, by 0.3008 ns in all
           fail setup/func/TT: -0.49067 ns (at least 0), u_preproc.u_first.state[4]$_SDFFE_PN0P_/QN to u_preproc.g_lane[3].u_lane.factor_b1[3]$_SDFFCE_PP0P_/D; 2854 of 30377 endpoints miss, by 386.1 ns in all
           fail output_setup/func/TT: -0.11944 ns (at least 0), preproc_rst_n$_DFF_P_/QN to chan_ready; 1 of 61 endpoints miss, by 0.1194 ns in all
           fail hold/func/TT: -0.022238 ns (at least 0), scan_in[5] to u_preproc.u_second.down_norm[0][5]$_DFFE_PN_/SI; 94 of 30375 endpoints miss, by 0.3505 ns in all
           fail setup/func/FF: -0.31459 ns (at least 0), u_preproc.u_first.state[4]$_SDFFE_PN0P_/QN to u_preproc.g_lane[3].u_lane.factor_b1[3]$_SDFFCE_PP0P_/D; 653 of 30377 endpoints miss, by 64.32 ns in all
           fail output_setup/func/FF: -0.013909 ns (at least 0), preproc_rst_n$_DFF_P_/QN to chan_ready; 1 of 61 endpoints miss, by 0.01391 ns in all
           fail hold/func/FF: -0.02072 ns (at least 0), scan_in[1] to u_mat_ring.g_macro[2].u_macro.write_data[124]$_SDFFCE_PN0P_/SI; 352 of 30375 endpoints miss, by 1.765 ns in all
           fail recovery/shift/SS: -4.4705 ns (at least 0), ring_rst_n to u_ring_reset.u_second/SETN; 4 of 6 endpoints miss, by 17.03 ns in all
           fail output_setup/shift/SS: -9.5843 ns (at least 0), ring_rst_n to ring_out_valid; 4 of 70 endpoints miss, by 10.64 ns in all
           fail setup/shift/SS: -4.5596 ns (at least 0), ring_rst_n to ring_rst_ring_q_n$_DFF_P_/D; 2 of 30375 endpoints miss, by 8.701 ns in all
   PASS  corners      11 of 11 items passed, 2310 s
   FAIL  exceptions   2 of 3 items passed, 3531 s
           fail paths: 1 of 15 exceptions match no path in any mode: set_max_delay at constraints/mdet_func.sdc:78
   PASS  constrained  19 of 19 items passed, 3531 s
   FAIL  clocks       13 of 16 items passed, 3531 s
           fail port_skew/func/SS/clk: 0.061501 ns (at most 0.050863), ring_full$_SDFF_PN0_/CLK at 0.505, mean 0.4435; 2 of 312 port registers over
           fail slew/func/TT: 157.29 ps (at most 60), regs_rst_n$_DFF_P_/CLK; 39 of 14525 pins over
           fail slew/shift/TT: 157.29 ps (at most 60), regs_rst_n$_DFF_P_/CLK; 39 of 14525 pins over
   PASS  sdc          21 of 21 items passed, 3532 s
   PASS  routing      5 of 5 items passed, 5283 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mdet: run once with --record, and commit it
   figures: bench_cycles_per_vector=8 bench_latency_cycles=40 synth_cells=1.7683e+05 die_area_um2=72811 core_area_um2=70451 cell_area_um2=22919 wire_length_um=1.2229e+06 period_ns=1.0172 setup_slack_ns=-9.5843 hold_slack_ns=-0.13034 timed_endpoints=60895 exceptions=15 excepted_endpoints=382 max_delays_ns=11
   SIGNOFF FAIL mdet (not signed off): 17 passed; failed: gatesim, size, rtl, structure, crossings, power, ir, slack, clocks, electrical, exceptions, record; not applicable: frozen, antenna, rebuilt, levels, faults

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
     - recovery and setup from ``ring_rst_n`` at -4.5 ns,
       ``ring_rst_n`` to ``ring_out_valid`` at -9.6 ns, hold -51 ps and
       removal at the core synchronizer -130 ps: the shift SDC gives the
       reset pins 5 ns of input delay on a 10 ns clock
     - constrain the resets as static during shift, with a written reason
   * - slew and capacitance
     - 1,353 pins over the 320 ps limit at SS, up to 19.9 ns on 16 D pins
       of the tree's ``merge_count`` and 2.2 ns in the LLR unit
     - the worst pins hang on one TIELOx1 that drives 446 pins across the
       die, because synthesis maps every constant to a single tie cell
       (``hilomap -singleton``); split the ties by ``repair_tie_fanout`` in
       the floorplan stage, then repair the rest after routing as an ECO
       stage
   * - port buffers
     - 133 ports meet logic with no buffer
     - ``buffer_ports`` in the placement stage, outputs and inputs, with
       ``insert_buffer`` for the ports under case analysis
   * - routing, DRC, LVS, antenna
     - routing (the router's checker afresh, opens, shorts), drc and lvs
       passed; ASAP7 has no antenna rules
     - none
   * - record
     - no ``runs/signoff.csv`` yet
     - record the first whole run on the frozen design's layout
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
