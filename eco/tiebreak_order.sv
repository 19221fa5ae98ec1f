// mdet_tree_order of one parent as eco/tiebreak.tcl inserts it, for its gate
// list. The library's flops give QN alone, so the registers come inverted,
// and the merge reads the order where it read the QN of enum_rank. first
// takes over the D pins of merge_first, which keep the distance rank.
module mdet_tree_order_eco (
  input  logic [7:0]  distance_rank_qn,
  input  logic [59:0] metric_qn,
  input  logic [3:0]  live_qn,
  output logic [7:0]  order_qn,
  output logic [3:0]  first
);

  logic [3:0][1:0]  distance_rank;
  logic [3:0][1:0]  rank;

  assign distance_rank = ~distance_rank_qn;

  mdet_tree_order u_order (
    .distance_rank (distance_rank),
    .metric        (~metric_qn),
    .live          (~live_qn),
    .rank          (rank)
  );

  assign order_qn = ~rank;

  for (genvar c = 0; c < 4; c++) begin : g_first
    assign first[c] = distance_rank[c] == 2'd0;
  end

endmodule
