// Child enumeration of one parent: l1 distance, metric and rank of each child.
module mdet_tree_enum (
  input  logic [21:0]      target,
  input  logic [14:0]      parent_metric,
  input  logic             parent_live,
  input  logic [15:0]      diag,
  input  logic [17:0]      diag3,
  input  logic             wide,
  output logic [3:0][14:0] child_metric,
  output logic [3:0][1:0]  child_rank,
  output logic [3:0]       child_live
);

  // Tie rule: a target exactly on the midpoint of two symbols ranks the higher
  // one first. A zero r_kk makes every distance equal, so it ranks all children
  // by symbol the same way.
  function automatic logic higher_first(
    input logic signed [21:0] target_value,
    input logic signed [21:0] midpoint,
    input logic               all_equal
  );
    higher_first = (target_value >= midpoint) | all_equal;
  endfunction

  // The increment is min(|d| >> 4, 4095). For negative d we invert instead of
  // negating and put the missing +1 into the metric adder's carry. The
  // saturated sum is formed once per parent and selected after the adder.
  function automatic logic [14:0] child_sum(
    input logic        negative,
    input logic [19:0] offset,
    input logic [14:0] base,
    input logic [14:0] ceiling
  );
    logic [19:0] magnitude;
    logic        saturated;
    logic        carry;
    magnitude = offset ^ {20{negative}};
    saturated = magnitude[19:4] >= 16'd4095;
    carry = negative & (magnitude[3:0] == 4'hf);
    child_sum = saturated ? ceiling : base + {3'd0, magnitude[15:4]} + {14'd0, carry};
  endfunction

  logic signed [21:0] e;
  logic signed [21:0] r1;
  logic signed [21:0] r2;
  logic signed [21:0] r3;
  logic               flat;

  assign e = signed'(target);
  assign r1 = signed'({6'd0, diag});
  assign r2 = signed'({5'd0, diag, 1'b0});
  assign r3 = signed'({4'd0, diag3});
  assign flat = diag == 16'd0;

  // distances, children -3, -1, +1, +3
  logic signed [3:0][21:0] offset;

  assign offset[0] = e + r3;
  assign offset[1] = e + r1;
  assign offset[2] = e - r1;
  assign offset[3] = e - r3;

  logic [14:0] ceiling;

  assign ceiling = parent_metric + 15'd4095;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      // |d| stays below 2^20, so bit 20 always equals the sign and is unused.
      /* verilator lint_off UNUSEDSIGNAL */
      logic [21:0] word;
      /* verilator lint_on UNUSEDSIGNAL */
      word = offset[s];
      child_metric[s] = child_sum(word[21], word[19:0], parent_metric, ceiling);
    end
  end

  // midpoint comparisons at -2r, -r, 0, r, 2r
  logic above_minus2;
  logic above_minus1;
  logic above_zero;
  logic above_plus1;
  logic above_plus2;

  assign above_minus2 = higher_first(e, -r2, flat);
  assign above_minus1 = higher_first(e, -r1, flat);
  assign above_zero = higher_first(e, 22'sd0, flat);
  assign above_plus1 = higher_first(e, r1, flat);
  assign above_plus2 = higher_first(e, r2, flat);

  // rank of each child: how many siblings come first
  always_comb begin
    if (wide) begin
      child_rank[0] = {1'b0, above_minus2} + {1'b0, above_minus1} + {1'b0, above_zero};
      child_rank[1] = {1'b0, ~above_minus2} + {1'b0, above_zero} + {1'b0, above_plus1};
      child_rank[2] = {1'b0, ~above_minus1} + {1'b0, ~above_zero} + {1'b0, above_plus2};
      child_rank[3] = {1'b0, ~above_zero} + {1'b0, ~above_plus1} + {1'b0, ~above_plus2};
    end else begin
      child_rank[0] = 2'd0;
      child_rank[1] = {1'b0, above_zero};
      child_rank[2] = {1'b0, ~above_zero};
      child_rank[3] = 2'd0;
    end
  end

  assign child_live = {wide, 1'b1, 1'b1, wide} & {4{parent_live}};

endmodule
