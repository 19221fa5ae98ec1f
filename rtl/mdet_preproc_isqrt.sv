// Floor square root of a 32-bit radicand, four root bits per cycle as one
// radix-16 digit. The fifteen trial differences are formed in parallel from
// the registered remainder, root and 3 R + 1, each as one carry-save level
// and a prefix adder, so a cycle holds a single carry-propagate add.
module mdet_preproc_isqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] radicand,
  output logic        done,
  output logic [15:0] root,
  output logic [17:0] remainder
);

  logic        busy;
  logic [1:0]  count;
  logic [31:0] pending;
  // 3 * root + 1
  logic [17:0] triple;

  // a + b with a Kogge-Stone carry tree
  function automatic logic [22:0] prefix_add(input logic [22:0] a, input logic [22:0] b);
    logic [22:0] half_sum;
    logic [22:0] gen;
    logic [22:0] pro;
    logic [22:0] next_gen;
    logic [22:0] next_pro;
    half_sum = a ^ b;
    gen = a & b;
    pro = half_sum;
    for (int d = 1; d < 23; d = 2 * d) begin
      next_gen = gen;
      next_pro = pro;
      for (int i = d; i < 23; i++) begin
        next_gen[i] = gen[i] | (pro[i] & gen[i - d]);
        next_pro[i] = pro[i] & pro[i - d];
      end
      gen = next_gen;
      pro = next_pro;
    end
    prefix_add = half_sum ^ {gen[21:0], 1'b0};
  endfunction

  // a + b + c + d, one carry-save level for three terms and a prefix adder
  function automatic logic [22:0] add4(input logic [22:0] a, input logic [22:0] b, input logic [22:0] c, input logic [22:0] d);
    logic [22:0] sum1;
    logic [22:0] carry1;
    logic [22:0] sum2;
    logic [22:0] carry2;
    sum1 = a ^ b ^ c;
    carry1 = {(a[21:0] & b[21:0]) | (a[21:0] & c[21:0]) | (b[21:0] & c[21:0]), 1'b0};
    sum2 = sum1 ^ carry1 ^ d;
    carry2 = {(sum1[21:0] & carry1[21:0]) | (sum1[21:0] & d[21:0]) | (carry1[21:0] & d[21:0]), 1'b0};
    add4 = prefix_add(sum2, carry2);
  endfunction

  // The radix-16 digit n takes the remainder from 256 rem + b to
  // 256 rem + b - (32 n R + n^2). Each 32 n R is one or two shifted copies of
  // R or 3 R + 1 and a constant, and a subtracted copy enters as its
  // complement plus one. The remainder stays below 2^13 until the last digit,
  // so 23 bits hold every difference.
  logic [22:0] target;
  logic [22:0] root_wide;
  logic [22:0] triple_wide;
  logic [22:0] left [16];
  logic [15:0] fits;
  logic [3:0]  digit;
  logic [17:0] rest;
  logic [3:0]  low_triple;

  assign target = 23'({remainder, pending[31:24]});
  assign root_wide = 23'(root);
  assign triple_wide = 23'(triple);

  always_comb begin
    left[0] = target;
    left[1] = add4(target, ~(root_wide << 5), 23'd0, 23'(1 - 1));
    left[2] = add4(target, ~(root_wide << 6), 23'd0, 23'(1 - 4));
    left[3] = add4(target, ~(triple_wide << 5), 23'd0, 23'(1 + 23));
    left[4] = add4(target, ~(root_wide << 7), 23'd0, 23'(1 - 16));
    left[5] = add4(target, ~(root_wide << 7), ~(root_wide << 5), 23'(2 - 25));
    left[6] = add4(target, ~(triple_wide << 6), 23'd0, 23'(1 + 28));
    left[7] = add4(target, ~(root_wide << 8), root_wide << 5, 23'(1 - 49));
    left[8] = add4(target, ~(root_wide << 8), 23'd0, 23'(1 - 64));
    left[9] = add4(target, ~(root_wide << 8), ~(root_wide << 5), 23'(2 - 81));
    left[10] = add4(target, ~(root_wide << 8), ~(root_wide << 6), 23'(2 - 100));
    left[11] = add4(target, ~(root_wide << 8), ~(triple_wide << 5), 23'(2 - 89));
    left[12] = add4(target, ~(triple_wide << 7), 23'd0, 23'(1 - 16));
    left[13] = add4(target, ~(root_wide << 9), triple_wide << 5, 23'(1 - 201));
    left[14] = add4(target, ~(root_wide << 9), root_wide << 6, 23'(1 - 196));
    left[15] = add4(target, ~(root_wide << 9), root_wide << 5, 23'(1 - 225));
  end

  // The trials grow with n, so the differences that fit form a run from 0.
  always_comb begin
    fits[0] = 1'b1;
    for (int n = 1; n < 16; n++) begin
      fits[n] = !left[n][22];
    end
    digit = 4'd0;
    rest = '0;
    low_triple = 4'd0;
    for (int n = 0; n < 16; n++) begin
      if (fits[n] && (n == 15 || !fits[(n + 1) % 16])) begin
        digit = digit | 4'(n);
        rest = rest | left[n][17:0];
        low_triple = low_triple | 4'(3 * n + 1);
      end
    end
  end

  // 3 (16 R + n) + 1 = 16 (3 R + 1) + 3 n - 15, chosen by the trials of
  // digits 5 and 11 rather than by the encoded digit
  logic [13:0] triple_less;
  logic [13:0] triple_more;
  logic [17:0] next_triple;

  assign triple_less = triple[13:0] - 14'd1;
  assign triple_more = triple[13:0] + 14'd1;

  always_comb begin
    if (!fits[5]) begin
      next_triple = {triple_less, low_triple};
    end else if (!fits[11]) begin
      next_triple = {triple[13:0], low_triple};
    end else begin
      next_triple = {triple_more, low_triple};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= 2'd0;
      root <= 16'd0;
      remainder <= 18'd0;
      triple <= 18'd1;
      pending <= 32'd0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      count <= 2'd0;
      root <= 16'd0;
      remainder <= 18'd0;
      triple <= 18'd1;
      pending <= radicand;
    end else if (busy) begin
      remainder <= rest;
      root <= {root[11:0], digit};
      triple <= next_triple;
      pending <= {pending[23:0], 8'd0};
      count <= count + 2'd1;
      busy <= count != 2'd3;
      done <= count == 2'd3;
    end else begin
      done <= 1'b0;
    end
  end

endmodule
