// One row lane of the preprocessor with two real multipliers. The operand
// cycle registers the two factor pairs, the next cycle forms both products,
// and the combine cycle adds them (each with its own sign) to one more term:
// a rounding bias, a base, or the lane's running sum. The lane also forms the
// shifted and saturated writeback values, which the unit picks by operation.
module mdet_preproc_lane (
  input  logic               clk,
  input  logic               rst_n,

  // operand cycle
  input  logic               issue,
  input  logic [1:0]         mode,
  input  logic               subtract,
  input  logic [2:0]         term,
  input  logic               sum_im,
  input  logic signed [23:0] x_re,
  input  logic signed [15:0] x_im,
  input  logic signed [20:0] y_re,
  input  logic signed [15:0] y_im,
  input  logic [31:0]        base,

  // writeback cycle
  output logic               valid,
  output logic signed [45:0] result_re,
  output logic signed [37:0] result_im,
  output logic signed [15:0] round12_re,
  output logic signed [15:0] round12_im,
  output logic signed [15:0] update,
  output logic [31:0]        norm_left,
  output logic [12:0]        mu,
  output logic signed [23:0] shift12_re,
  output logic signed [23:0] shift12_im,
  output logic signed [11:0] round16
);

  localparam logic [1:0] MODE_SCALE = 2'd0;
  localparam logic [1:0] MODE_REAL = 2'd1;
  localparam logic [1:0] MODE_IMAG = 2'd2;
  localparam logic [1:0] MODE_WIDE = 2'd3;

  localparam logic [2:0] TERM_ZERO = 3'd0;
  localparam logic [2:0] TERM_BIAS12 = 3'd1;
  localparam logic [2:0] TERM_BIAS16 = 3'd2;
  localparam logic [2:0] TERM_UPDATE = 3'd3;
  localparam logic [2:0] TERM_NORM = 3'd4;
  localparam logic [2:0] TERM_SUM = 3'd5;
  localparam logic [2:0] TERM_SUM_FIRST = 3'd6;

  // operand registers
  logic               operand_valid;
  logic [1:0]         operand_mode;
  logic               operand_subtract;
  logic [2:0]         operand_term;
  logic               operand_sum_im;
  logic [31:0]        operand_base;
  logic signed [16:0] factor_a0;
  logic signed [20:0] factor_b0;
  logic signed [16:0] factor_a1;
  logic signed [20:0] factor_b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      operand_mode <= mode;
      operand_subtract <= subtract;
      operand_term <= term;
      operand_sum_im <= sum_im;
      operand_base <= base;
      case (mode)
        MODE_SCALE: begin
          factor_a0 <= 17'($signed(x_re[15:0]));
          factor_b0 <= y_re;
          factor_a1 <= 17'(x_im);
          factor_b1 <= y_re;
        end
        MODE_REAL: begin
          factor_a0 <= 17'($signed(x_re[15:0]));
          factor_b0 <= y_re;
          factor_a1 <= 17'(x_im);
          factor_b1 <= 21'(y_im);
        end
        MODE_IMAG: begin
          factor_a0 <= 17'($signed(x_re[15:0]));
          factor_b0 <= 21'(y_im);
          factor_a1 <= 17'(x_im);
          factor_b1 <= y_re;
        end
        default: begin
          factor_a0 <= 17'($signed(x_re[23:12]));
          factor_b0 <= y_re;
          factor_a1 <= {5'd0, x_re[11:0]};
          factor_b1 <= y_re;
        end
      endcase
    end
  end

  // products
  logic               product_valid;
  logic [1:0]         product_mode;
  logic               product_subtract;
  logic [2:0]         product_term;
  logic               product_sum_im;
  logic [31:0]        product_base;
  logic signed [37:0] product0;
  logic signed [37:0] product1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      product_mode <= operand_mode;
      product_subtract <= operand_subtract;
      product_term <= operand_term;
      product_sum_im <= operand_sum_im;
      product_base <= operand_base;
      product0 <= factor_a0 * factor_b0;
      product1 <= factor_a1 * factor_b1;
    end
  end

  // a + b with a Kogge-Stone carry tree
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

  // a + b + c + carry in (carry-save, then one prefix add)
  function automatic logic [45:0] add3(
    input logic [45:0] a,
    input logic [45:0] b,
    input logic [45:0] c,
    input logic        carry_in
  );
    logic [45:0] sum;
    logic [45:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[44:0] & b[44:0]) | (a[44:0] & c[44:0]) | (b[44:0] & c[44:0]), carry_in};
    add3 = prefix_add(sum, carry);
  endfunction

  // combine
  // The second product is subtracted as its complement with a carry of one.
  // A subtraction from a base adds the complement of the base instead, and
  // the writeback complements the result (see below).
  logic               sum_valid;
  logic signed [45:0] running_re;
  logic signed [37:0] running_im;
  logic [45:0]        first_re;
  logic [45:0]        second_re;
  logic [45:0]        term_re;
  logic [45:0]        term_im;
  logic [45:0]        total_re;
  logic [45:0]        total_im;
  logic               sum_term;
  logic               carry_re;

  always_comb begin
    first_re = product_mode == MODE_WIDE ? 46'(product0) <<< 12 : 46'(product0);
    second_re = product_mode == MODE_SCALE ? 46'd0 : 46'(product1);
    carry_re = product_subtract && product_mode != MODE_SCALE;
    if (carry_re) begin
      second_re = ~second_re;
    end
    case (product_term)
      TERM_BIAS12: term_re = 46'd2048;
      TERM_BIAS16: term_re = 46'd32768;
      // product - base 2^12 - 2^11, whose complement holds
      // base - rnd(product, 12) from bit 12 up
      TERM_UPDATE: term_re = ~{{18{product_base[15]}}, product_base[15:0], 12'h7ff};
      TERM_NORM: term_re = ~{14'd0, product_base};
      TERM_SUM: term_re = product_sum_im ? 46'(running_im) : running_re;
      TERM_SUM_FIRST: term_re = 46'd2048;
      default: term_re = 46'd0;
    endcase
    term_im = product_term == TERM_BIAS12 ? 46'd2048 : 46'd0;
    total_re = add3(first_re, second_re, term_re, carry_re);
    total_im = add3(46'(product1), 46'd0, term_im, 1'b0);
  end

  assign sum_term = product_term == TERM_SUM || product_term == TERM_SUM_FIRST;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      result_re <= total_re;
      result_im <= 38'(total_im);
    end
  end

  // running sums, apart from the result so that other operations can pass
  // between two terms
  assign sum_valid = product_valid && sum_term;

  always_ff @(posedge clk) begin
    if (sum_valid && !product_sum_im) begin
      running_re <= total_re;
    end
    if (sum_valid && product_sum_im) begin
      running_im <= 38'(total_re);
    end
  end

  // writeback values
  function automatic logic signed [15:0] sat16(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      sat16 = 16'sh7fff;
    end else if (value < -34'sd32768) begin
      sat16 = -16'sd32768;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  logic signed [33:0] high_re;
  logic signed [25:0] high_im;
  logic signed [29:0] high16;
  logic signed [33:0] mu_left;

  always_comb begin
    high_re = result_re[45:12];
    high_im = result_im[37:12];
    round12_re = sat16(high_re);
    round12_im = sat16(34'(high_im));
    update = sat16(~high_re);
    norm_left = result_re[45] ? ~result_re[31:0] : 32'd0;
    mu_left = 34'sd4096 - high_re;
    if (mu_left < 34'sd1) begin
      mu = 13'd1;
    end else if (mu_left > 34'sd4096) begin
      mu = 13'd4096;
    end else begin
      mu = mu_left[12:0];
    end
    shift12_re = high_re[23:0];
    shift12_im = high_im[23:0];
    high16 = result_re[45:16];
    if (high16 > 30'sd2047) begin
      round16 = 12'sh7ff;
    end else if (high16 < -30'sd2048) begin
      round16 = -12'sd2048;
    end else begin
      round16 = high16[11:0];
    end
  end

endmodule
