// Reset synchronizer: asserts at once, releases after two edges of clk.
// Built from the asynchronous set/clear flop so that assertion needs no
// clock; test_mode passes the pin straight through for scan.
module mdet_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic sync_reset_n
);

  logic first_qn;
  logic second_qn;

  // first stage clears to 0 and loads 1
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (reset_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  // second stage sets to 1, so its QN is the low-active reset
  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (reset_n),
    .QN     (second_qn)
  );

  assign sync_reset_n = test_mode ? reset_n : second_qn;

endmodule
