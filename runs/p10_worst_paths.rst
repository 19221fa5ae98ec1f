Run p10: worst paths at sign-off
================================

Short excerpts of the worst ``clk`` paths from the whole sign-off run of
run p10 (``signoff run signoff/mdet.toml --record`` from commit 3ccc702,
reports ``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt`` of
its output folder, clock-tree lines left out).

Setup at SS, -302.8 ps
----------------------

.. code-block:: text

   Startpoint: u_preproc.u_second.wb_col[0][0]$_DFFE_PP_
   Endpoint: u_preproc.g_lane[0].u_lane.product_base[5]$_DFFE_PP_
   Fanout       Cap      Slew     Delay      Time   Description
                       0.0293    0.0008    0.5170 ^ u_preproc.u_second.wb_col[0][0]$_DFFE_PP_/CLK
        4   11.0548    0.1439    0.1243    0.6413 ^ u_preproc.u_second.wb_col[0][0]$_DFFE_PP_/QN
        6   11.8976    0.0343    0.0480    0.6893 ^ load_slew6679/Y (BUFx6f_ASAP7_75t_L)
      ... eight more repair buffers in a chain, 10 loads each ...
       17   19.8182    0.0407    0.0262    1.0004 v u_preproc_stage._9842_/Y (INVx8_ASAP7_75t_R)
       50   59.0266    0.0559    0.0667    1.0671 v wire3035/Y (BUFx16f_ASAP7_75t_R)
       55   56.3851    0.0411    0.1222    1.1894 v wire3033/Y (BUFx16f_ASAP7_75t_R)
       41   48.3941    0.0341    0.1512    1.3405 v wire3032/Y (BUFx16f_ASAP7_75t_R)
       24   34.0550    0.0383    0.0931    1.4336 v load_slew3031/Y (BUFx16f_ASAP7_75t_R)
      ... seven gates of the lane's operand select ...
                       0.0139    0.0000    1.7419 v u_preproc.g_lane[0].u_lane.product_base[5]$_DFFE_PP_/D
                                           1.4392   data required time
                                          -0.3028   slack (VIOLATED)

One writeback column bit selects the operands of all lanes: about 300
loads behind a chain of 13 buffers, 0.90 ns of the path before the select
logic. The fix is in the RTL (a registered copy of the select per lane),
not in repair.

Hold at FF, -13.5 ps
--------------------

.. code-block:: text

   Startpoint: u_mat_ring.bank_write[545]$_DFFE_PP_
   Endpoint: mailbox_rst_n$_DFF_P_
                       0.0059    0.0000    0.2695 ^ u_mat_ring.bank_write[545]$_DFFE_PP_/CLK
        3    2.2563    0.0192    0.0309    0.3004 v u_mat_ring.bank_write[545]$_DFFE_PP_/QN
      ... four hold buffers ...
                       0.0052    0.0001    0.3511 v mailbox_rst_n$_DFF_P_/SI
                       0.0118    0.0005    0.3513 ^ mailbox_rst_n$_DFF_P_/CLK

A scan link from the matrix ring's gated branch to a top-level flop whose
clock arrives 82 ps later. The hold misses at sign-off are scan links
stitched across clock leaves, as in run pf2; ordering each chain by leaf in
``flow/scan_stitch.tcl`` would remove most of them.
