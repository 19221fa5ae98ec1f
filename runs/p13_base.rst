Run p13: main's base rebuilt from the start at 12 threads
==========================================================

Run p13 is one call of ``make -f flow/Makefile gds`` on a clean clone of
9e0b31e, with ``build`` linked to a cache folder of its own, started at
13:30 UTC. Its RTL, constraints and flow scripts are those of run p12
(a89afd7) but for ``limit_slvt``'s pin lookup in ``flow/load.tcl``, and
the pinned thread count is 12 instead of 8. The machine that held p12's
databases had been replaced, so nothing was taken from an earlier run.

Stage times
-----------

From the databases' times: synthesis 13:30 to 13:33, floorplan, power grid,
scan swap, global placement and scan stitch by 13:36, placement 13:38, the
placement repair 13:48, the tree 13:51, the scan re-stitch 13:52, the repair
after the tree 13:56, global route 13:58, the late repair 14:15, and the
detailed route from 14:19. p12's stages took hours, because they shared
the machine with the release's sign-off runs and were run in several calls.

Figures up to the late repair
-----------------------------

Every stage summary up to and including the late repair equals run p12's
to the tenth of a picosecond (``runs/p12_base.rst``): setup at SS -768.9 ps
placed before repair, -254.6 ps after the placement repair, -320.2 ps after
the repair after the tree, -364.3 ps at global route and -361.8 ps after
the late repair, with 695 hold buffers in the late repair and hold at
+10.0 ps. So at this design's size, 12 threads give the same placement,
tree and global route as 8, and p12's records at those stages hold for
p13.

``limit_slvt``
--------------

On p13's ``repair.odb`` (probe sv1: ``flow/load.tcl`` sourced in an
OpenROAD session of its own, with placement parasitics, ``SLVT_LIMIT`` set
to 1%), the procedure found all 2,514 SLVT cells' output pins and turned
946 of them back to LVT, leaving 1,568 of 156,829 cells, the 1% it was
asked for. Before the fix it stopped on the first bracketed name (trial h1).
The flow calls it at the limit of 35%, which no stage reaches, so it
changed nothing in p13.

Detailed route
--------------

The detailed route ran from 14:19 to 15:16 UTC (56 minutes on 12 threads,
the machine otherwise nearly idle; p11 took 3 hours 20 minutes on 8
threads beside other runs). Violations over its iterations: 42,061, 5,869,
4,190, 151, 4 and 0. It left 1,131,642 um of wire and 1,744,161 vias, with
a peak of 47.8 GB of memory by its own count; with trial t1's stages
beside it, the machine had up to 20 GB in swap during its first two
iterations.

Swap stage
----------

``reports/vt_swap.txt``, on the extracted routes (379 s on 12 threads after
the extraction):

.. code-block:: text

   figure                                           before      after
   SLVT cells                                         2571      16856
   SLVT share (%)                                      1.6       10.4
   pins over the slew limit, any corner                297         57
   worst slew over the limit (ps)                   361.02     354.49
   setup WNS at SS (ps)                             -373.4     -273.5
   setup TNS at SS (ps)                          -406129.3   -87589.6
   setup failing endpoints at SS                      3365       1003
   hold WNS at FF (ps)                                -5.7       -0.8
   hold failing endpoints at FF, pins free              60          2
   hold WNS at TT (ps)                                 3.8        3.8

The slew step made 46 drivers faster and the hold step 157 cells slower,
none with a new cell or wire.

Final stage
-----------

``reports/final_summary.txt`` and ``final_worst_by_unit.txt`` (extracted
routes, SS and FF loaded one SPEF per corner):

.. code-block:: text

   utilization 50.2 %
   setup wns -273.5 ps
   setup tns -87589.6 ps
   setup failing endpoints 1002
   hold wns -0.8 ps
   hold failing endpoints 2
   cells L   138763   85.5 %
   cells R     6685    4.1 %
   cells SL   16856   10.4 %

   unit                   slack_ps  startpoint -> endpoint
   u_preproc                -273.5  u_preproc.u_first.shared_select[7]$_DFF_P_/QN -> u_preproc.g_lane[1].u_lane.factor_b2[21]$_DFFE_PP_/D
   top                       -64.1  llr_ready -> llr_data[3]$_DFFE_PP_/D
   u_tree                    -54.2  u_tree.g_parent[1].u_enum.e[1]$_SDFFCE_PN0P_/QN -> u_tree.enum_metric[64]$_DFF_P_/D
   u_llr                       7.1  srv_estimate[80]$_DFFE_PP_/QN -> u_llr.g_slot[5].u_linear.low[3]$_DFF_P_/D
   u_vec_buf                   9.4  sym_valid -> u_vec_buf.in_data[7]$_DFFE_PP_/D

The worst path at SS (``final_paths.txt``, cut): the first stage's
``shared_select[7]`` (clock at 501.5 ps) through an inverter and three
repair buffers of 8 to 12 loads each (155 ps), the lane's operand
multiplexer (AO222, AO21, OR3, a wire buffer, OR4 and OR2, 300 ps), then a
carry chain of four MAJx2 and fourteen AO221, OA211, AND and OR gates
(about 610 ps), all SLVT but the multiplexer, into ``factor_b2[21]`` of
lane 1. The data path takes 1,218 ps against a period of 1,017 ps. p11's
worst path was the preprocessor's single reset copy (-223.2 ps); its data
paths were not the worst there, so how far they moved between p11 and p13
is not known from the records. At the placement repair p13 read -254.6 ps
against p11's -158.5 ps, on the same 5% of endpoints.

``llr_ready`` into the output register (-64.1 ps) still passes the two
hold buffers of the late repair; trial t1's two-pass hold repair takes
them off (``runs/t1_hold_order.rst``), not yet in a routed base.

.. image:: p13_routed.png

p13 after detailed routing and the swap stage, written by
``flow/picture.tcl`` in the final stage (``reports/final_small.png``):
preprocessor green, tree engine yellow, LLR unit cyan, rotation magenta,
vector buffer red, other units grey.

Sign-off
--------

Two whole sign-off runs on p13's database, 8 cores each, in the clone that
built it:

- so13, ``signoff run signoff/mdet.toml`` on 9e0b31e (15:40 to about
  16:38 UTC, beside ECO run e17): SIGNOFF FAIL, with 25 checks passing.
  The fails were pending rows under which nothing failed any more (hold in
  func and shift, ``llr_valid``, port skew and clock slew), the record
  (runs/signoff.csv held the release's figures) and the two open items
  below.
- so13r, ``signoff run signoff/mdet.toml --record`` on 530503c, whose
  pending list carries p13's figures (16:42 to 17:59 UTC): **SIGNOFF
  OPEN**, 26 checks passing, open: slack and electrical.

.. code-block:: text

   OPEN  slack   setup/func/SS: -0.27353 ns, u_preproc.u_first.shared_select[7]$_DFF_P_/QN
                 to u_preproc.g_lane[1].u_lane.factor_b2[21]$_DFFE_PP_/D; 1033 of 30948
                 endpoints miss
   OPEN  electrical  slew/func/SS: 28 pins over; worst u_preproc_stage._14683_/A 0.3336 ns
                 slew/func/TT: 20 pins over; worst ...up_im[0][10]$_DFFE_PP_/SE 0.3343 ns
                 slew/func/FF: 47 pins over; worst ...up_im[0][10]$_DFFE_PP_/SE 0.3545 ns
                 (the same in shift)
   PASS  clocks  16 of 16 items;  PASS routing, drc, lvs, equiv, rtl, gatesim, ir, power,
                 crossings, mutants, coverage, bench, design, goals and the rest

The worst setup path of so13r at SS (``timing/func/SS/setup.rpt`` of the
run, ns; clock tree and the middle of the carry chain cut):

.. code-block:: text

   0.5015 ^ u_preproc.u_first.shared_select[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.5809 ^ u_preproc.u_first.shared_select[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   0.6399 v load_slew3294/Y (BUFx16f_ASAP7_75t_R)      12 loads
   0.6843 v wire3293/Y (BUFx12f_ASAP7_75t_R)           12 loads
   0.7359 v load_slew3292/Y (BUFx6f_ASAP7_75t_L)        8 loads
   0.8126 v u_preproc_stage._2807_/Y (AO222x2_ASAP7_75t_L)
   0.9010 v u_preproc_stage._2812_/Y (OR3x2_ASAP7_75t_SL)
   1.0420 v u_preproc._370_/Y (OR2x2_ASAP7_75t_SL)
   1.1081 v u_preproc_lane._511_/Y (MAJx2_ASAP7_75t_SL)  first of the carry chain
   ...     (three more MAJx2, then AO221, OA211, AND and OR gates)
   1.6826 ^ u_preproc_lane._7140_/Y (OAI21x1_ASAP7_75t_SL)
   1.7199 ^ u_preproc.g_lane[1].u_lane.factor_b2[21]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   1.4639 ^ u_preproc.g_lane[1].u_lane.factor_b2[21]$_DFFE_PP_/CLK
          -0.0300 uncertainty, +0.0357 reconvergence pessimism, then setup time
          slack -0.2735

Figures of so13r's record (``runs/signoff.csv``, the base's rows; the ECO
rows there are still release run r5's): setup -273.5 ps, hold +1.9 ps,
power 63.9 mW, 160,620 synthesized cells, 1,131,640 um of wire, 16
exceptions on 371 endpoints (the release: 15 on 368, before the false
path of 83fe40a).

Against the release (r5 on p11), the base now passes hold at every corner
and mode, ``llr_valid``, clock slew (60 ps at TT) and port-register skew,
and the slew misses fell from 141 to 28 pins at SS; setup at SS is 50 ps
worse, on data paths instead of the reset copy.

The own checks (``make -f flow/Makefile -k own-checks own-checks-bad
OUT=build/mdet`` in the same clone) passed: scan shift through all nine
chains, the four-state reset simulation, the targets (aspect 1.500:1,
utilization 50.2%, SLVT 10.4% of 161,628 cells, the 296 port registers
within 445.9 to 480.6 ps at SS), the floorplan and the reset fan-out, and
each bad input was rejected.
