// Metric difference of one beat slot over the live survivors, as a magnitude
// and a sign. The best survivor sets one side of the difference, so only the
// other side needs a search, and it selects from the metrics already reduced
// by the best one.
module mdet_llr_tree #(
  parameter int K = 5,
  parameter int SLOT = 0
) (
  input  logic [K-1:0][15:0]  excess,
  // Only the upper triangle of the metric order is meaningful.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [K-1:0][K-1:0] ahead,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [K-1:0][7:0]   bits,
  input  logic [K-1:0]        live,
  input  logic [K-1:0]        best,
  output logic [15:0]         magnitude,
  output logic                negate,
  output logic                has_one,
  output logic                has_zero
);

  // bit column
  logic [K-1:0] column;
  logic         best_bit;
  logic [K-1:0] other;

  for (genvar s = 0; s < K; s++) begin : g_column
    assign column[s] = bits[s][SLOT];
  end

  assign best_bit = |(column & best);
  assign other = live & (column ^ {K{best_bit}});

  // smallest metric with the other bit value
  logic [K-1:0] winner;
  logic [15:0]  other_excess;

  always_comb begin
    for (int s = 0; s < K; s++) begin
      winner[s] = other[s];
      for (int t = 0; t < K; t++) begin
        if (t > s) begin
          winner[s] = winner[s] & (~other[t] | ahead[s][t]);
        end else if (t < s) begin
          winner[s] = winner[s] & (~other[t] | ~ahead[t][s]);
        end
      end
    end
  end

  always_comb begin
    other_excess = '0;
    for (int s = 0; s < K; s++) begin
      other_excess = other_excess | (excess[s] & {16{winner[s]}});
    end
  end

  // d1 - d0 is negative when the best survivor has the bit at 1
  assign magnitude = other_excess;
  assign negate = best_bit;
  assign has_one = best_bit | (|other);
  assign has_zero = ~best_bit | (|other);

endmodule
