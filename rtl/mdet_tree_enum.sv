// Child enumeration of one parent: l1 distance, metric and rank of each child.
module mdet_tree_enum (
  input  logic [21:0]      target,
  input  logic [14:0]      parent_metric,
  input  logic             parent_live,
  input  logic [15:0]      diag,
  input  logic [17:0]      diag3,
  input  logic [16:0]      minus1,
  input  logic [18:0]      minus3,
  input  logic [3:0][18:0] bound,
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

  logic signed [21:0] e;
  logic signed [21:0] r1;
  logic signed [21:0] r2;
  logic signed [21:0] r3;
  logic signed [21:0] m1;
  logic signed [21:0] m2;
  logic signed [21:0] m3;
  logic               flat;

  assign e = signed'(target);
  assign r1 = signed'({6'd0, diag});
  assign r2 = signed'({5'd0, diag, 1'b0});
  assign r3 = signed'({4'd0, diag3});
  assign m1 = signed'({{5{minus1[16]}}, minus1});
  assign m2 = signed'({{4{minus1[16]}}, minus1, 1'b0});
  assign m3 = signed'({{3{minus3[18]}}, minus3});
  assign flat = diag == 16'd0;

  // r_kk s and saturation bounds r_kk s + 65519 of children -3, -1, +1, +3
  logic [3:0][21:0] step;
  logic [3:0][21:0] limit;

  assign step[0] = m3;
  assign step[1] = m1;
  assign step[2] = r1;
  assign step[3] = r3;

  for (genvar s = 0; s < 4; s++) begin : g_limit
    assign limit[s] = {{3{bound[s][18]}}, bound[s]};
  end

  logic [14:0] ceiling;

  assign ceiling = parent_metric + 15'd4095;

  // The increment is min(|d| >> 4, 4095) with d = E - r_kk s. Both signs are
  // summed with the metric in carry-save form: the shifted upper bits of the
  // two operands go into the metric adder and the low four bits only give its
  // carry. Comparisons of E with r_kk s and with the saturation bounds pick
  // the sum, so no adder waits for another.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      // |d| stays below 2^20, so only bits 18:0 of each operand reach the
      // metric, and of the low sums only the carry.
      /* verilator lint_off UNUSEDSIGNAL */
      logic [21:0]        toward;
      logic [21:0]        away;
      logic [21:0]        flip;
      logic [4:0]         up_low;
      logic [4:0]         down_low;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [14:0]        up_sum;
      logic [14:0]        down_sum;
      logic signed [21:0] upper_bound;
      logic signed [21:0] lower_bound;
      logic               below;
      logic               saturated;
      toward = step[s];
      away = step[3 - s];
      flip = ~target;
      upper_bound = signed'(limit[s]);
      lower_bound = signed'(limit[3 - s]);
      // d >= 0: E + (-r_kk s)
      up_low = {1'b0, target[3:0]} + {1'b0, away[3:0]};
      up_sum = parent_metric + target[18:4] + away[18:4] + {14'd0, up_low[4]};
      // d < 0: -d = ~E + 1 + r_kk s
      down_low = {1'b0, flip[3:0]} + {1'b0, toward[3:0]} + 5'd1;
      down_sum = parent_metric + flip[18:4] + toward[18:4] + {14'd0, down_low[4]};
      below = e < signed'(toward);
      saturated = (e > upper_bound) | (~e >= lower_bound);
      child_metric[s] = saturated ? ceiling : (below ? down_sum : up_sum);
    end
  end

  // midpoint comparisons at -2r, -r, 0, r, 2r
  logic above_minus2;
  logic above_minus1;
  logic above_zero;
  logic above_plus1;
  logic above_plus2;

  assign above_minus2 = higher_first(e, m2, flat);
  assign above_minus1 = higher_first(e, m1, flat);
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
