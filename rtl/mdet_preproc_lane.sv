// One complex multiply lane with three real multipliers. The issue cycle
// forms the operand sums of the three-product complex multiply, the next
// cycle forms the second product whole and the first and third as two slices
// of their second operand, and the third adds them up in one sum per output
// with a bias term: the rounding bias, a base to subtract from (given one
// cycle after the issue), or a running sum. Wide mode multiplies a 24-bit
// real value by a real factor as a high and a low 12-bit half and returns it
// on p_re only.
module mdet_preproc_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               issue,
  input  logic [1:0]         mode,
  input  logic signed [23:0] x_re,
  input  logic signed [15:0] x_im,
  input  logic signed [20:0] y_re,
  input  logic signed [15:0] y_im,
  input  logic               subtract,
  input  logic [31:0]        base,
  input  logic               sum_first,
  input  logic               sum_next,
  output logic               p_valid,
  output logic signed [45:0] p_re,
  output logic signed [36:0] p_im
);

  localparam logic [1:0] MODE_PLAIN = 2'd0;
  localparam logic [1:0] MODE_CONJ = 2'd1;
  localparam logic [1:0] MODE_WIDE = 2'd2;
  localparam logic [1:0] MODE_ROUND = 2'd3;

  // operand register
  logic               operand_valid;
  logic               operand_wide;
  logic               operand_bias;
  logic               operand_round;
  logic               operand_subtract;
  logic               operand_sum_first;
  logic               operand_sum_next;
  logic signed [15:0] factor_a0;
  logic signed [20:0] factor_b0;
  logic signed [15:0] factor_a1;
  logic signed [16:0] factor_b1;
  logic signed [16:0] factor_a2;
  logic signed [21:0] factor_b2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_wide <= 1'b0;
      operand_bias <= 1'b0;
      operand_round <= 1'b0;
      operand_subtract <= 1'b0;
      operand_sum_first <= 1'b0;
      operand_sum_next <= 1'b0;
    end else begin
      operand_valid <= issue;
      if (issue) begin
        operand_wide <= mode == MODE_WIDE || mode == MODE_ROUND;
        operand_bias <= mode == MODE_PLAIN;
        operand_round <= mode == MODE_ROUND;
        operand_subtract <= subtract;
        operand_sum_first <= sum_first;
        operand_sum_next <= sum_next;
      end
    end
  end

  // With m0 = a0 b0, m1 = a1 b1 and m2 = a2 b2 the result is re = m0 + m1 and
  // im = m2 - m0 + m1. The sign of b1 and of the x_im term in a2 selects the
  // plain or the conjugate product.
  always_ff @(posedge clk) begin
    if (issue) begin
      factor_b0 <= y_re;
      factor_a1 <= x_im;
      if (mode == MODE_WIDE || mode == MODE_ROUND) begin
        factor_a0 <= 16'($signed(x_re[23:12]));
        factor_b1 <= 17'd0;
        factor_a2 <= {5'd0, x_re[11:0]};
        factor_b2 <= 22'(y_re);
      end else if (mode == MODE_CONJ) begin
        factor_a0 <= x_re[15:0];
        factor_b1 <= 17'(y_im);
        factor_a2 <= 17'($signed(x_re[15:0])) - 17'(x_im);
        factor_b2 <= 22'(y_re) + 22'(y_im);
      end else begin
        factor_a0 <= x_re[15:0];
        factor_b1 <= -17'(y_im);
        factor_a2 <= 17'($signed(x_re[15:0])) + 17'(x_im);
        factor_b2 <= 22'(y_re) + 22'(y_im);
      end
    end
  end

  // slice products
  logic               slice_valid;
  logic               slice_wide;
  logic signed [26:0] slice_low0;
  logic signed [25:0] slice_high0;
  logic signed [32:0] product1;
  logic signed [27:0] slice_low2;
  logic signed [27:0] slice_high2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      slice_wide <= 1'b0;
    end else begin
      slice_valid <= operand_valid;
      if (operand_valid) begin
        slice_wide <= operand_wide;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      slice_low0 <= factor_a0 * $signed({1'b0, factor_b0[10:0]});
      slice_high0 <= factor_a0 * $signed(factor_b0[20:11]);
      product1 <= factor_a1 * factor_b1;
      slice_low2 <= factor_a2 * $signed({1'b0, factor_b2[10:0]});
      slice_high2 <= factor_a2 * $signed(factor_b2[21:11]);
    end
  end

  // a + b with a Kogge-Stone carry tree, so that the sum maps the same
  // whatever adder architecture synthesis picks
  function automatic logic [45:0] prefix_add(input logic [45:0] a, input logic [45:0] b);
    logic [45:0] half_sum;
    logic [45:0] gen;
    logic [45:0] pro;
    logic [45:0] next_gen;
    logic [45:0] next_pro;
    half_sum = a ^ b;
    gen = a & b;
    pro = half_sum;
    for (int d = 1; d < 46; d = 2 * d) begin
      next_gen = gen;
      next_pro = pro;
      for (int i = d; i < 46; i++) begin
        next_gen[i] = gen[i] | (pro[i] & gen[i - d]);
        next_pro[i] = pro[i] & pro[i - d];
      end
      gen = next_gen;
      pro = next_pro;
    end
    prefix_add = half_sum ^ {gen[44:0], 1'b0};
  endfunction

  // three terms to two (carry-save), with a free carry-in at bit 0
  function automatic logic [91:0] compress(input logic [45:0] a, input logic [45:0] b, input logic [45:0] c, input logic carry_in);
    logic [44:0] carry;
    carry = (a[44:0] & b[44:0]) | (a[44:0] & c[44:0]) | (b[44:0] & c[44:0]);
    compress = {a ^ b ^ c, carry, carry_in};
  endfunction

  // products and combination
  // Each result is one sum of the slices (a carry-save tree and one carry
  // propagate add). Plain products carry the 2^11 rounding bias of their
  // round-by-2^12 writeback, so the stage only shifts them.
  logic               slice_bias;
  logic               slice_round;
  logic               slice_subtract;
  logic               slice_sum_first;
  logic               slice_sum_next;
  logic signed [36:0] sum_re;
  logic signed [36:0] sum_im;
  logic signed [45:0] total_re;
  logic signed [36:0] total_im;
  logic [31:0]        slice_base;
  logic [45:0]        bias_re;
  logic [45:0]        bias_im;
  logic signed [45:0] re_a;
  logic signed [45:0] re_b;
  logic signed [45:0] re_c;
  logic signed [45:0] re_d;
  logic signed [36:0] bias;
  logic [91:0]        re_pair1;
  logic [91:0]        re_pair2;
  logic [91:0]        re_pair3;
  logic [91:0]        im_pair1;
  logic [91:0]        im_pair2;
  logic [91:0]        im_pair3;
  logic [91:0]        im_pair4;

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      slice_bias <= operand_bias;
      slice_round <= operand_round;
      slice_subtract <= operand_subtract;
      slice_sum_first <= operand_sum_first;
      slice_sum_next <= operand_sum_next;
      slice_base <= base;
    end
  end

  // A subtraction from the base adds the complement of the base to the
  // product, so the stage takes base - product as the complement of the
  // result. A plain product takes base - rnd(product, 12) from its bits 12
  // and up (base in 15:0 real, 31:16 imaginary), and a conjugate product
  // takes the 32-bit base minus the real part. A sum of products starts from
  // the rounding bias and adds each further product to the running sum.
  always_comb begin
    bias = slice_bias || slice_sum_first ? 37'sd2048 : 37'sd0;
    if (slice_round) begin
      bias = 37'sd32768;
    end
    bias_re = 46'(bias);
    bias_im = 46'(bias);
    if (slice_subtract && slice_bias) begin
      bias_re = {~30'($signed(slice_base[15:0])), 12'h800};
      bias_im = {~30'($signed(slice_base[31:16])), 12'h800};
    end else if (slice_subtract) begin
      bias_re = ~{14'd0, slice_base};
    end
    if (slice_sum_next) begin
      bias_re = 46'(sum_re);
      bias_im = 46'(sum_im);
    end
    if (slice_wide) begin
      re_a = 46'(slice_low0) <<< 12;
      re_b = 46'(slice_high0) <<< 23;
      re_c = 46'(slice_low2);
      re_d = 46'(slice_high2) <<< 11;
    end else begin
      re_a = 46'(slice_low0);
      re_b = 46'(slice_high0) <<< 11;
      re_c = 46'(product1);
      re_d = 46'd0;
    end
  end

  // The negated terms of the imaginary part are complemented, and their two
  // ones go in at the free carry bits of their compressors.
  always_comb begin
    re_pair1 = compress(re_a, re_b, re_c, 1'b0);
    re_pair2 = compress(re_pair1[91:46], re_pair1[45:0], re_d, 1'b0);
    re_pair3 = compress(re_pair2[91:46], re_pair2[45:0], bias_re, 1'b0);
    im_pair1 = compress(46'(slice_low2), 46'(slice_high2) <<< 11, 46'(product1), 1'b0);
    im_pair2 = compress(im_pair1[91:46], im_pair1[45:0], ~46'(slice_low0), 1'b1);
    im_pair3 = compress(im_pair2[91:46], im_pair2[45:0], ~(46'(slice_high0) <<< 11), 1'b1);
    im_pair4 = compress(im_pair3[91:46], im_pair3[45:0], bias_im, 1'b0);
    total_re = prefix_add(re_pair3[91:46], re_pair3[45:0]);
    total_im = 37'(prefix_add(im_pair4[91:46], im_pair4[45:0]));
  end

  // lane result valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= slice_valid;
    end
  end

  // Only the wide result needs more than 37 bits, and the imaginary part is
  // never wide, so it is formed modulo 2^37.
  always_ff @(posedge clk) begin
    if (slice_valid) begin
      p_re <= total_re;
      p_im <= total_im;
    end
  end

  // running sum
  // It is kept apart from the result, because products of the other stage
  // can pass between two terms of a sum.
  always_ff @(posedge clk) begin
    if (slice_valid && (slice_sum_first || slice_sum_next)) begin
      sum_re <= 37'(total_re);
      sum_im <= total_im;
    end
  end

endmodule
