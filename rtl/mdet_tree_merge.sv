// Rank by count: each candidate counts the live candidates that come before
// it by (metric, parent, child rank). Siblings are already ordered by their
// rank, so only candidates of different parents need a metric comparator.
module mdet_tree_merge #(
  parameter int K = 5
) (
  input  logic [4*K-1:0][14:0] metric,
  input  logic [4*K-1:0][1:0]  rank,
  input  logic [4*K-1:0]       live,
  output logic [4*K-1:0][4:0]  count
);

  localparam int C = 4 * K;

  // beats[C b + a]: candidate a comes before candidate b
  logic [C*C-1:0] beats;

  for (genvar a = 0; a < C; a++) begin : g_row
    for (genvar b = 0; b < C; b++) begin : g_column
      if (a < b && a / 4 != b / 4) begin : g_pair
        logic ahead;
        assign ahead = metric[a] <= metric[b];
        assign beats[C * b + a] = live[a] & ahead;
        assign beats[C * a + b] = live[b] & ~ahead;
      end else if (a / 4 == b / 4) begin : g_sibling
        assign beats[C * b + a] = 1'b0;
      end
    end
  end

  // per-parent sums first, then across parents
  always_comb begin
    for (int b = 0; b < C; b++) begin
      logic [4:0] total;
      total = {3'd0, rank[b]};
      for (int p = 0; p < K; p++) begin
        logic [2:0] group;
        group = {2'd0, beats[C * b + 4 * p]} + {2'd0, beats[C * b + 4 * p + 1]} + {2'd0, beats[C * b + 4 * p + 2]} + {2'd0, beats[C * b + 4 * p + 3]};
        total = total + {2'd0, group};
      end
      count[b] = total;
    end
  end

endmodule
