// Survivor reselection: places the candidate of count j in slot j (or, on a
// decision-feedback level, the first child of parent j), takes its parent's
// history and the candidate's next target.
module mdet_tree_select #(
  parameter int K = 5
) (
  input  logic [4*K-1:0][4:0]  count,
  input  logic [4*K-1:0]       live,
  input  logic [4*K-1:0]       first,
  input  logic [4*K-1:0][14:0] metric,
  input  logic [4*K-1:0][21:0] target,
  input  logic [K-1:0][15:0]   history,
  input  logic                 search,
  input  logic [2:0]           level,
  output logic [K-1:0]         slot_live,
  output logic [K-1:0][14:0]   slot_metric,
  output logic [K-1:0][15:0]   slot_history,
  output logic [K-1:0][21:0]   slot_target
);

  localparam int C = 4 * K;

  // one-hot placement of candidates into slots, candidate c of slot j at C j + c
  logic [K*C-1:0] place;

  for (genvar j = 0; j < K; j++) begin : g_slot
    for (genvar c = 0; c < C; c++) begin : g_candidate
      if (c / 4 == j) begin : g_own
        assign place[C * j + c] = live[c] & (search ? count[c] == 5'(j) : first[c]);
      end else begin : g_other
        assign place[C * j + c] = live[c] & search & (count[c] == 5'(j));
      end
    end
  end

  // parent and symbol of each slot
  logic [K*K-1:0] parent;
  logic [4*K-1:0] symbol;

  for (genvar j = 0; j < K; j++) begin : g_pick
    for (genvar p = 0; p < K; p++) begin : g_parent
      assign parent[K * j + p] = |place[C * j + 4 * p +: 4];
    end
    for (genvar s = 0; s < 4; s++) begin : g_symbol
      logic [K-1:0] children;
      for (genvar p = 0; p < K; p++) begin : g_child
        assign children[p] = place[C * j + 4 * p + s];
      end
      assign symbol[4 * j + s] = |children;
    end
  end

  // history position of this level: I of sorted layer k at 2k, Q at 2k + 1
  logic [2:0] position;

  assign position = {~level[2:1], level[0]};

  always_comb begin
    for (int j = 0; j < K; j++) begin
      logic [14:0] picked_metric;
      logic [15:0] picked_history;
      logic [21:0] picked_target;
      logic        negative;
      logic        big;
      picked_metric = '0;
      picked_history = '0;
      picked_target = '0;
      for (int c = 0; c < C; c++) begin
        picked_metric = picked_metric | (metric[c] & {15{place[C * j + c]}});
        picked_target = picked_target | (target[c] & {22{place[C * j + c]}});
      end
      for (int p = 0; p < K; p++) begin
        picked_history = picked_history | (history[p] & {16{parent[K * j + p]}});
      end
      negative = symbol[4 * j] | symbol[4 * j + 1];
      big = symbol[4 * j] | symbol[4 * j + 3];
      // new symbol, one constant select per position
      for (int n = 0; n < 8; n++) begin
        if (position == 3'(n)) begin
          picked_history[2 * n +: 2] = {negative, big};
        end
      end
      slot_live[j] = |parent[K * j +: K];
      slot_metric[j] = picked_metric;
      slot_history[j] = picked_history;
      slot_target[j] = picked_target;
    end
  end

endmodule
