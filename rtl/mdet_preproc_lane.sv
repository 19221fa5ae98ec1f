// One complex multiply lane with three real multipliers. The issue cycle
// forms the operand sums of the three-product complex multiply, the next
// cycle takes each product as two slices of its second operand, and the third
// adds the slices and combines the products. Wide mode multiplies a 24-bit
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
  output logic signed [45:0] p_re,
  output logic signed [36:0] p_im
);

  localparam logic [1:0] MODE_CONJ = 2'd1;
  localparam logic [1:0] MODE_WIDE = 2'd2;

  // operand register
  logic               operand_valid;
  logic               operand_wide;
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
    end else begin
      operand_valid <= issue;
      if (issue) begin
        operand_wide <= mode == MODE_WIDE;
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
      if (mode == MODE_WIDE) begin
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
  logic signed [26:0] slice_low1;
  logic signed [21:0] slice_high1;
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
      slice_low1 <= factor_a1 * $signed({1'b0, factor_b1[10:0]});
      slice_high1 <= factor_a1 * $signed(factor_b1[16:11]);
      slice_low2 <= factor_a2 * $signed({1'b0, factor_b2[10:0]});
      slice_high2 <= factor_a2 * $signed(factor_b2[21:11]);
    end
  end

  // products and combination
  // Only the wide result needs more than 37 bits, and the imaginary part is
  // never wide.
  logic signed [36:0] product0;
  logic signed [32:0] product1;
  logic signed [38:0] product2;

  assign product0 = 37'(slice_low0) + (37'(slice_high0) <<< 11);
  assign product1 = 33'(slice_low1) + (33'(slice_high1) <<< 11);
  assign product2 = 39'(slice_low2) + (39'(slice_high2) <<< 11);

  always_ff @(posedge clk) begin
    if (slice_valid) begin
      if (slice_wide) begin
        p_re <= (46'(product0) <<< 12) + 46'(product2);
      end else begin
        p_re <= 46'(product0) + 46'(product1);
      end
      p_im <= 37'(product2 - 39'(product0) + 39'(product1));
    end
  end

endmodule
