// Next target of one parent from its decided symbols, left as two halves that
// the merge stage adds.
module mdet_tree_partial (
  input  logic [15:0]      history,
  input  logic [15:0]      estimate,
  input  logic             wide,
  input  logic [5:0][15:0] coef,
  input  logic [5:0][17:0] coef3,
  input  logic [5:0]       negate,
  output logic [21:0]      upper,
  output logic [21:0]      lower
);

  // Each term is -(w s) with w = +-coef. We add the inverted magnitude and
  // collect the +1 of every negation in a small count.
  logic [5:0][21:0] term;
  logic [5:0]       minus;

  always_comb begin
    for (int t = 0; t < 6; t++) begin
      logic [1:0]  code;
      logic [17:0] triple;
      logic [15:0] single;
      logic [21:0] magnitude;
      code = history[2 * t + 4 +: 2];
      triple = coef3[t];
      single = coef[t];
      magnitude = code[0] ? {{4{triple[17]}}, triple} : {{6{single[15]}}, single};
      minus[t] = ~(negate[t] ^ code[1]);
      term[t] = magnitude ^ {22{minus[t]}};
    end
  end

  logic [21:0] scaled;
  logic [1:0]  upper_carry;
  logic [1:0]  lower_carry;

  assign scaled = wide ? {{3{estimate[15]}}, estimate, 3'd0} : {{4{estimate[15]}}, estimate, 2'd0};

  assign upper_carry = {1'b0, minus[0]} + {1'b0, minus[1]} + {1'b0, minus[2]};
  assign lower_carry = {1'b0, minus[3]} + {1'b0, minus[4]} + {1'b0, minus[5]};

  assign upper = scaled + term[0] + term[1] + term[2] + {20'd0, upper_carry};
  assign lower = term[3] + term[4] + term[5] + {20'd0, lower_carry};

endmodule
