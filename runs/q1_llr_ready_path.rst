Probe q1: the llr_ready input path on p11's routed database
===========================================================

At p11's final stage the top level missed setup at SS only on the path
from the input ``llr_ready`` into the LLR output register (-46.6 ps,
``runs/p11_base_rebuild.rst``). Sign-off reports only the worst path of a
group, which on the release is the preprocessor's reset copy (-223.2 ps),
so this path has no sign-off figure of its own. Probe q1 read it with
OpenSTA alone, on p11's ``final.v`` and ``final.spef`` with the SS Liberty
of the flow and ``constraints/mdet_func.sdc`` of main (propagated clocks);
the script read no other constraint. The figure differs from the flow's
own report (-25.3 against -46.6 ps), which loads the SS and FF corners in
one session and reads the parasitics through OpenROAD; that difference was
not looked into.

The worst setup path from ``llr_ready`` at SS (cut; the clock paths are
shortened to their first and last buffers):

.. code-block:: text

   Startpoint: llr_ready (input port clocked by clk)
   Endpoint: llr_data[2]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)

   Fanout    Cap   Slew  Delay   Time   Description
        2   19.8   73.1   22.8   22.8 ^ clk (in)
        1    0.6   14.2   41.5   64.3 ^ clkdelay_010105/Y (BUFx4_ASAP7_75t_L)
        ...  (seven delaybuf_*_clk, then the regs branch)
       20   14.5   35.0   84.4  481.5 ^ clkbuf_leaf_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
                   36.1    3.5  485.0 ^ u_vec_buf.in_data[10]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                         660.0 1145.0 v input external delay
        1    0.9   13.3    1.6 1146.6 v llr_ready (in)
        1    0.6    8.7   18.5 1165.1 v hold13308/Y (BUFx2_ASAP7_75t_SL)
        2    4.8   20.2   28.9 1194.0 v input807/Y (BUFx4_ASAP7_75t_SL)
        3    2.0   18.1   28.7 1222.8 v u_llr_out._109_/Y (OR2x2_ASAP7_75t_SL)
       14   14.1   61.1   45.1 1267.9 v u_llr_out._111_/Y (AND2x2_ASAP7_75t_SL)
       22   22.3   25.3   39.8 1307.7 v load_slew1315/Y (BUFx16f_ASAP7_75t_SL)
       20   22.6   23.4   34.5 1342.2 v wire1314/Y (BUFx16f_ASAP7_75t_SL)
       22   19.7   22.0   35.4 1377.5 v load_slew1312/Y (BUFx16f_ASAP7_75t_SL)
        1    0.8   20.8   18.1 1395.6 ^ _159935_/Y (NOR2x1_ASAP7_75t_SL)
        1    0.6   12.0   16.1 1411.7 ^ _159936_/Y (AO21x1_ASAP7_75t_SL)
                   12.0    0.0 1411.7 ^ llr_data[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)

                        1017.2 1017.2   clock clk (rise edge)
        2   19.3   71.6   40.8 1058.1 ^ clk (in)
        2    7.2   20.9   42.6 1100.7 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        ...  (nine delaybuf_*_clk and clkdelay_710112)
        1    0.9   14.8   16.5 1383.1 ^ u_llr_out_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
       16    7.5   16.8   28.6 1439.2 ^ clkbuf_3_5__f_llr_out_clk/Y (BUFx12_ASAP7_75t_L)
                   17.0    0.8 1440.0 ^ llr_data[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                         -30.0 1410.0   clock uncertainty
                         -23.6 1386.4   library setup time
                                 -25.3   slack (VIOLATED)

The worst hold path from ``llr_ready`` at SS (to
``u_llr_out.shown_valid``) has +22.9 ps.

Causes, as read from the path
-----------------------------

- The input delay counts from the mean arrival of the port registers,
  taken at the late derate on a register of the vector buffer's leaf
  (485.0 ps), while the LLR output register is captured at the early
  derate (422.8 ps). The two clock paths share only the ``clk`` port, so
  no pessimism is given back, and the 5% derate each way on about 450 ps
  of tree is about 45 ps of the 62 ps between them.
- The data path takes 266 ps: the hold buffer ``hold13308`` in front of
  the port buffer (18.5 ps), the handshake's OR and AND (74 ps), and three
  BUFx16f in series (110 ps), each with about 20 loads, that carry the
  load enable to every bit of the output register.
- The output register's enable depends on ``llr_ready`` in the same
  cycle, which the ready/valid protocol of the LLR port allows and the
  RTL does.

What could close it, not yet tried
----------------------------------

- A buffer tree for the load enable with two levels in parallel instead
  of three buffers in series (about 35 ps on this path).
- The hold buffer in front of the port buffer: the hold slack of +22.9 ps
  at SS leaves room for a smaller one, but hold at FF was not read here.
- The output register clocked later, within the port-register skew
  budget of 50.9 ps from the mean; where its clock lies against the mean
  in sign-off, and the slack of its output paths, which a later clock
  costs, were not read.
- An RTL change that registers the enable (a skid register at the LLR
  port), which is a change of the frozen RTL and needs its own reason.

None of these is in main. The path is listed as open in the README.
