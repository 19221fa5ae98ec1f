// Next target of one parent from its decided symbols, left in carry-save form
// for the merge stage, which adds the pair and the new symbol's term.
module mdet_tree_partial (
  input  logic [15:0]      history,
  input  logic [15:0]      estimate,
  input  logic             wide,
  input  logic [5:0][15:0] coef,
  input  logic [5:0][17:0] coef3,
  input  logic [5:0]       negate,
  output logic [21:0]      partial_sum,
  output logic [21:0]      partial_carry
);

  // one full-adder level, the free carry bit 0 takes extra
  function automatic logic [43:0] compress(
    input logic [21:0] a,
    input logic [21:0] b,
    input logic [21:0] c,
    input logic        extra
  );
    logic [20:0] majority;
    majority = (a[20:0] & b[20:0]) | (a[20:0] & c[20:0]) | (b[20:0] & c[20:0]);
    compress = {majority, extra, a ^ b ^ c};
  endfunction

  // Each term is -(w s) with w = +-coef. We add the inverted magnitude and
  // put the +1 of every negation into a free carry bit.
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

  // bit 0 of the scaled estimate is always zero and takes the sixth +1
  logic [21:0] scaled;

  assign scaled = wide ? {{3{estimate[15]}}, estimate, 2'd0, minus[5]} : {{4{estimate[15]}}, estimate, 1'd0, minus[5]};

  // four carry-save levels, seven words to two
  logic [1:0][21:0] first;
  logic [1:0][21:0] second;
  logic [1:0][21:0] third;
  logic [1:0][21:0] fourth;
  logic [1:0][21:0] fifth;

  assign first = compress(scaled, term[0], term[1], minus[0]);
  assign second = compress(term[2], term[3], term[4], minus[1]);
  assign third = compress(first[0], first[1], second[0], minus[2]);
  assign fourth = compress(third[0], third[1], second[1], minus[3]);
  assign fifth = compress(fourth[0], fourth[1], term[5], minus[4]);

  assign partial_sum = fifth[0];
  assign partial_carry = fifth[1];

endmodule
