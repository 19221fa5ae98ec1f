Run p11: the base built again with the fixes from p10
=====================================================

The machine that held run p10's databases was replaced, so the base had to
be built again from the committed files in any case. Run p11 does that with
the fixes that p10's routed reports asked for, in a clean clone with its own
build folder and the pinned 8 threads:

- RTL (aff5bef): each preprocessor lane reads its base with a registered
  column and lower-view select of its own, as one ``wb_col[0]`` bit drove
  about 300 loads behind 13 buffers (p10's worst path, -302.8 ps at SS); the
  preprocessor's ``chan_ready`` is gated by the low-fanout copy
  ``port_rst_n`` in place of the unit's reset (p10: -228.6 ps at SS); and
  the 41 registers that synthesis removed as constants are gone (1bd063b).
- Late repair: the test pins are freed before ``repair_design``, so the scan
  enable is repaired too, and hold is repaired with a margin of its own.

``make base`` on aff5bef ran synthesis to global route. Its late repair,
at a hold margin of 20 ps, found 11,971 endpoints to repair and had not
ended after 35 minutes, because each hold buffer costs an incremental
global route; it was stopped. Measured on a copy of the global-route
database, 35 endpoints lie within 5 ps of a hold miss, 1,827 within 10 ps
and 12,843 within 20 ps, 11,218 of them on scan inputs, so the margin went
to 10 ps (a1da4b1). ``make base`` on 65748f0, which also adds the
threshold-voltage swap stage after routing, then took every stage up to
global route from its digests and ran the late repair, detailed route,
swap, final and GDS stages. The swap stage's script is that of 77dc1fc,
merged into the clone before the route ended.

Synthesis to late repair
------------------------

.. list-table:: Setup at SS (func, 5% derate, 30 ps uncertainty) by stage
   :header-rows: 1

   * - stage
     - p11
     - p8 to p10 (RTL 1a7b738)
   * - synthesis, cells
     - 160,559 (14,813 flops)
     - 161,574
   * - detailed placement, before repair
     - -718.1 ps, 3,123 endpoints
     - -820 ps (p8)
   * - timing repair (5% of endpoints)
     - -160.4 ps, 1,826 endpoints
     - -158 ps (p9)
   * - clock trees
     - -210.0 ps; hold -129.2 ps on 880 endpoints
     - 
   * - repair after the tree (hold)
     - -248.3 ps; hold +3.8 ps
     - 
   * - global route, no overflow
     - -381.3 ps, 3,306 endpoints; hold -19.6 ps on 8
     - -323 ps (p9)
   * - late repair
     - -311.2 ps, 3,321 endpoints; hold +8.8 ps
     - -313.2 ps (p10)

The repair at placement swapped 5,116 cells to faster flavours, sized up
1,084 and inserted 1,397 buffers. The late repair found 502 slew
violations, where p10's had left 36 pins on the scan enable alone, and
inserted 848 buffers in 473 nets and 1,845 hold buffers for 1,860
endpoints; afterwards no slew, capacitance or fanout violation is left on
the global-route estimates (``late_repair_electrical.txt``), against 2,111
report lines before it.

The lane select fix took p10's worst path away, but the placement around it
changed, and the worst paths after global route are others:

.. code-block:: text

   unit             slack_ps  startpoint -> endpoint     (late repair)
   u_preproc          -311.2  preproc_rst_n$_DFF_P_/QN -> u_preproc.u_second.shared_select[30]$_SDFF_PP0_/D
   u_rotate_gate      -254.3  dispatch_rst_n$_DFF_P_/QN -> u_rotate_gate.u_icg/ENA
   u_tree             -210.2  u_tree.g_parent[1].u_enum.e[2]$_SDFFCE_PN0P_/QN -> u_tree.enum_metric[60]$_DFF_P_/D
   top                -174.1  u_llr.scaled_linear$_DFFE_PP_/QN -> beat_data[4]$_SDFFCE_PN1P_/D
   u_vec_buf          -160.5  sym_valid -> u_vec_buf.in_data[47]$_DFFE_PP_/D
   u_llr              -140.6  srv_estimate[16]$_DFFE_PP_/QN -> u_llr.g_slot[3].u_linear.magnitude[11]$_DFF_P_/D

At global route the worst path (-381.3 ps) ran from a lane's product
register ``p_im`` into the second stage's R output ``out_roff_im``, through
three hold buffers that the repair after the tree had put on the shared
start of a setup-critical path, and one long wire (an SLVT inverter with
188 ps of delay at a 109 ps slew). The preprocessor's registered reset copy
leads again after the late repair, as it did in p9, so one copy for the
whole unit is still too few. The clock-gate enable of the rotation unit is
new among the worst paths (-254.3 ps): its enable register sits on a late
leaf while the gate is clocked at the root of its branch.

The clock report on global routes (``late_repair_clock_typical.txt``) finds
23 of 14,825 clock pins over 60 ps at TT, worst 127.3 ps, all on the matrix
ring's gated branch (``bank_write`` flops and ``entry_written``), the same
leaf that p10 missed.

Detailed route
--------------

Detailed routing on M2 to M7 took 3 hours 20 minutes on 8 threads and
peaked at 47.7 GB, with up to 18 GB in swap. The violations went 42,348,
6,152, 4,277, 81, 1 and 0 over six iterations (p10: 42,250 to 0, 3 hours
9 minutes). It left 1,151,780 um of wire (M2 240,907, M3 364,765, M4
263,752, M5 127,448, M6 125,390, M7 29,515 um) and 1,779,024 vias.

The swap stage extracted the routed database in 96 s and read it back at
both corners. Its timing before any swap, on the extracted routes:

.. code-block:: text

   vt_swap: setup at SS before: wns -309.1 ps, tns -306731.6 ps, 3030 failing endpoints, 192 s

So the routed base is within a few picoseconds of p10's -302.8 ps, with
the worst paths moved to other units.

Threshold-voltage swap
----------------------

The stage (``flow/vt_swap.tcl`` of 77dc1fc) then swapped cells on the
failing paths to SLVT in three rounds, and undid nine swaps for hold
(``reports/vt_swap.txt``, 404 s on 8 threads after the extraction):

.. code-block:: text

   figure                                       before      after
   SLVT cells                                     4756      16348
   SLVT share (%)                                  2.9        9.8
   setup WNS at SS (ps)                         -309.1     -223.1
   setup TNS at SS (ps)                      -306731.6   -86734.3
   setup failing endpoints at SS                  3030       1050
   hold WNS at FF (ps)                            -9.6       -9.6
   hold WNS at SS, test pins free (ps)            11.2       11.2

The swap gained 86 ps of WNS and cut the failing endpoints to a third,
with the SLVT share at 9.8% against the specification's 35%. The search
stopped when a round gained less than 1 ps, so the paths left are those
that SLVT alone cannot mend. Extracted hold at FF is -9.6 ps before and
after the swap (p10: -13.5 ps), so the 10 ps margin of the late repair
took part of the loss from global routes to extraction, as expected, and
the rest needs a repair on the extracted routes.

Final stage and GDS
-------------------

The final stage and the GDS ended in the same make call. The final
stage's report, on the extracted routes at both corners:

.. code-block:: text

   utilization 50.7 %
   setup wns -223.1 ps
   setup tns -86734.3 ps
   setup failing endpoints 1050
   hold wns -9.6 ps
   hold failing endpoints 24
   ports without a buffer 0
   cells L   140341   84.4 %
   cells R     9672    5.8 %
   cells SL   16348    9.8 %

   unit                   slack_ps  startpoint -> endpoint
   u_preproc                -223.1  preproc_rst_n$_DFF_P_/QN -> u_preproc.u_first.x_select[70]$_DFF_P_/D
   top                       -46.6  llr_ready -> llr_data[2]$_DFFE_PP_/D
   u_tree                      0.4  u_tree.entry_diag_q[3]$_DFF_P_/QN -> u_tree.g_parent[0].u_enum.bound[17]$_DFFE_PP_/D
   u_llr                       3.5  srv_estimate[64]$_DFFE_PP_/QN -> u_llr.g_slot[4].u_linear.low[6]$_DFF_P_/D
   u_rotate                    7.1  u_rotate.busy$_SDFF_PN0_/QN -> u_rotate.weight[1][16]$_DFFE_PP_/D
   u_rotate_gate              23.8  dispatch_rst_n$_DFF_P_/QN -> u_rotate_gate.u_icg/ENA
   u_vec_buf                  43.4  sym_valid -> u_vec_buf.in_data[64]$_DFFE_PP_/D

The worst path at SS (``final_paths.txt``, clock buffers above the
register left out):

.. code-block:: text

   Endpoint: u_preproc.u_first.x_select[70]$_DFF_P_
   Fanout     Cap    Slew   Delay    Time   Description
        4   10.96   27.41   63.87  458.30 ^ clkbuf_leaf_9_clk_regs/Y (BUFx8_ASAP7_75t_L)
                    11.36    0.04  490.58 ^ preproc_rst_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    2.51   44.22   71.19  561.77 ^ preproc_rst_n$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      ... six repair buffers, 2 to 9 loads each ...
       36   32.64   42.24   19.99  760.14 v _156043_/Y (INVx8_ASAP7_75t_SL)
       30   36.42   30.43   32.97  793.11 v load_slew8129/Y (BUFx16f_ASAP7_75t_SL)
       68   52.69   17.97   42.98  836.09 v load_slew8128/Y (BUFx16f_ASAP7_75t_SL)
       37   40.80   29.05  112.58  948.67 v load_slew8127/Y (BUFx16f_ASAP7_75t_SL)
       46   45.65   20.55   58.87 1007.54 v wire8126/Y (BUFx16f_ASAP7_75t_SL)
       24   36.39   30.25  104.95 1112.48 v load_slew8125/Y (BUFx16f_ASAP7_75t_SL)
      ... the stage's select logic, 14 gates ...
                                  1612.22   data arrival time
                                  1389.07   data required time
                                  -223.1    slack (VIOLATED)

The reset copy sits on the register file's clock leaf, so it launches late
(490.6 ps), and its net runs through six repair buffers, an inverter and five more
buffers across the unit,
0.55 ns before the select logic.

After the swap only two units miss setup at SS. The preprocessor's misses
start at its one registered reset copy, whose net reaches every stage
register of the unit, and the top's at ``llr_ready`` into the LLR output
register. A reset copy for each region of the preprocessor is the next
fix; the tree engine, whose rank loop missed by 181 ps in p10, now passes.
The final report counts 185 electrical report lines over their limits on
the extracted routes (``final_electrical.txt``), not yet read. No sign-off
run was made on p11, and the layout picture in the README is this run's.
