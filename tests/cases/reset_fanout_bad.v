// A bad input for scripts/check_reset_fanout.py, written by hand in the
// form of the synthesized netlist. The core reset reaches a clock-gate
// enable directly, and the first flop after the ring reset in the core
// feeds synchronous reset logic. Everything else keeps to the rule.
module mdet(clk, ring_clk, rst_n, ring_rst_n, test_mode, sym_valid, sym_ready, ring_out_valid, data_in, data_out);
  input clk;
  input ring_clk;
  input rst_n;
  input ring_rst_n;
  input test_mode;
  input sym_valid;
  output sym_ready;
  output ring_out_valid;
  input data_in;
  output data_out;
  wire \u_core_reset.first_qn ;
  wire \u_core_reset.second_qn ;
  wire \u_ring_reset.first_qn ;
  wire \u_ring_reset.second_qn ;
  wire \u_ring_reset_core.first_qn ;
  wire \u_ring_reset_core.second_qn ;
  wire core_rst_n;
  wire ring_rst_ring_n;
  wire ring_rst_core_n;
  wire test_mode_n;
  wire one;
  wire core_bypass;
  wire ring_bypass;
  wire core_rst_q_n;
  wire port_rst_n;
  wire ring_rst_ring_q_n;
  wire node_rst_n;
  wire ring_rst_core_q_n;
  wire gate_enable;
  wire gated_clk;
  wire unit_ready;
  wire node_valid;
  wire data_next;
  TIEHIx1_ASAP7_75t_L \mdet._0_  (
    .H(one)
  );
  INVx1_ASAP7_75t_L \u_reset_sync._0_  (
    .A(test_mode),
    .Y(test_mode_n)
  );
  AND2x2_ASAP7_75t_L \u_reset_sync._1_  (
    .A(rst_n),
    .B(test_mode),
    .Y(core_bypass)
  );
  AND2x2_ASAP7_75t_L \u_reset_sync._2_  (
    .A(ring_rst_n),
    .B(test_mode),
    .Y(ring_bypass)
  );
  DFFASRHQNx1_ASAP7_75t_L \u_core_reset.u_first  (
    .CLK(clk),
    .D(one),
    .QN(\u_core_reset.first_qn ),
    .RESETN(rst_n),
    .SETN(one)
  );
  DFFASRHQNx1_ASAP7_75t_L \u_core_reset.u_second  (
    .CLK(clk),
    .D(\u_core_reset.first_qn ),
    .QN(\u_core_reset.second_qn ),
    .RESETN(one),
    .SETN(rst_n)
  );
  AO21x1_ASAP7_75t_L \u_reset_sync._3_  (
    .A1(test_mode_n),
    .A2(\u_core_reset.second_qn ),
    .B(core_bypass),
    .Y(core_rst_n)
  );
  DFFASRHQNx1_ASAP7_75t_L \u_ring_reset.u_first  (
    .CLK(ring_clk),
    .D(one),
    .QN(\u_ring_reset.first_qn ),
    .RESETN(ring_rst_n),
    .SETN(one)
  );
  DFFASRHQNx1_ASAP7_75t_L \u_ring_reset.u_second  (
    .CLK(ring_clk),
    .D(\u_ring_reset.first_qn ),
    .QN(\u_ring_reset.second_qn ),
    .RESETN(one),
    .SETN(ring_rst_n)
  );
  AO21x1_ASAP7_75t_L \u_reset_sync._4_  (
    .A1(test_mode_n),
    .A2(\u_ring_reset.second_qn ),
    .B(ring_bypass),
    .Y(ring_rst_ring_n)
  );
  DFFASRHQNx1_ASAP7_75t_L \u_ring_reset_core.u_first  (
    .CLK(clk),
    .D(one),
    .QN(\u_ring_reset_core.first_qn ),
    .RESETN(ring_rst_n),
    .SETN(one)
  );
  DFFASRHQNx1_ASAP7_75t_L \u_ring_reset_core.u_second  (
    .CLK(clk),
    .D(\u_ring_reset_core.first_qn ),
    .QN(\u_ring_reset_core.second_qn ),
    .RESETN(one),
    .SETN(ring_rst_n)
  );
  AO21x1_ASAP7_75t_L \u_reset_sync._5_  (
    .A1(test_mode_n),
    .A2(\u_ring_reset_core.second_qn ),
    .B(ring_bypass),
    .Y(ring_rst_core_n)
  );
  DFFHQNx1_ASAP7_75t_L \core_rst_q_n$_DFF_P_  (
    .CLK(clk),
    .D(core_rst_n),
    .QN(core_rst_q_n)
  );
  DFFHQNx1_ASAP7_75t_L \port_rst_n$_DFF_P_  (
    .CLK(clk),
    .D(core_rst_q_n),
    .QN(port_rst_n)
  );
  OR2x2_ASAP7_75t_L \mdet._1_  (
    .A(sym_valid),
    .B(core_rst_n),
    .Y(gate_enable)
  );
  ICGx1_ASAP7_75t_L \u_vec_buf_gate.u_icg  (
    .CLK(clk),
    .ENA(gate_enable),
    .SE(test_mode),
    .GCLK(gated_clk)
  );
  DFFHQNx1_ASAP7_75t_L \u_vec_buf.ready$_DFF_P_  (
    .CLK(gated_clk),
    .D(sym_valid),
    .QN(unit_ready)
  );
  AND3x1_ASAP7_75t_L \mdet._2_  (
    .A(unit_ready),
    .B(core_rst_n),
    .C(port_rst_n),
    .Y(sym_ready)
  );
  DFFHQNx1_ASAP7_75t_L \ring_rst_ring_q_n$_DFF_P_  (
    .CLK(ring_clk),
    .D(ring_rst_ring_n),
    .QN(ring_rst_ring_q_n)
  );
  DFFHQNx1_ASAP7_75t_L \node_rst_n$_DFF_P_  (
    .CLK(ring_clk),
    .D(ring_rst_ring_q_n),
    .QN(node_rst_n)
  );
  DFFHQNx1_ASAP7_75t_L \u_ring_node.out_valid$_DFF_P_  (
    .CLK(ring_clk),
    .D(node_rst_n),
    .QN(node_valid)
  );
  AND3x1_ASAP7_75t_L \mdet._3_  (
    .A(node_valid),
    .B(ring_rst_ring_n),
    .C(node_rst_n),
    .Y(ring_out_valid)
  );
  DFFHQNx1_ASAP7_75t_L \ring_rst_core_q_n$_DFF_P_  (
    .CLK(clk),
    .D(ring_rst_core_n),
    .QN(ring_rst_core_q_n)
  );
  OA21x2_ASAP7_75t_L \u_regs._0_  (
    .A1(data_in),
    .A2(one),
    .B(ring_rst_core_q_n),
    .Y(data_next)
  );
  DFFHQNx1_ASAP7_75t_L \u_regs.mb_ack_toggle$_DFF_P_  (
    .CLK(clk),
    .D(data_next),
    .QN(data_out)
  );
endmodule
