// One complex multiply lane: four 16 x 21 real products, each split into an
// 11-bit and a 10-bit slice of the second operand in the first stage and
// summed with the complex combination in the second. Wide mode multiplies a 24-bit real pair
// by a real factor as high and low 12-bit halves.
module mdet_preproc_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               issue,
  input  logic [1:0]         mode,
  input  logic signed [23:0] x_re,
  input  logic signed [23:0] x_im,
  input  logic signed [20:0] y_re,
  input  logic signed [20:0] y_im,
  output logic signed [45:0] p_re,
  output logic signed [45:0] p_im
);

  localparam logic [1:0] MODE_PLAIN = 2'd0;
  localparam logic [1:0] MODE_CONJ = 2'd1;
  localparam logic [1:0] MODE_WIDE = 2'd2;

  // operand register
  logic               operand_valid;
  logic [1:0]         operand_mode;
  logic signed [15:0] factor_a [4];
  logic signed [20:0] factor_b [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_mode <= MODE_PLAIN;
    end else begin
      operand_valid <= issue;
      if (issue) begin
        operand_mode <= mode;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      if (mode == MODE_WIDE) begin
        factor_a[0] <= 16'($signed(x_re[23:12]));
        factor_a[1] <= {4'd0, x_re[11:0]};
        factor_a[2] <= 16'($signed(x_im[23:12]));
        factor_a[3] <= {4'd0, x_im[11:0]};
        factor_b[0] <= y_re;
        factor_b[1] <= y_re;
        factor_b[2] <= y_re;
        factor_b[3] <= y_re;
      end else begin
        factor_a[0] <= x_re[15:0];
        factor_a[1] <= x_im[15:0];
        factor_a[2] <= x_re[15:0];
        factor_a[3] <= x_im[15:0];
        factor_b[0] <= y_re;
        factor_b[1] <= y_im;
        factor_b[2] <= y_im;
        factor_b[3] <= y_re;
      end
    end
  end

  // slice products
  logic               slice_valid;
  logic [1:0]         slice_mode;
  logic signed [26:0] slice_low [4];
  logic signed [25:0] slice_high [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      slice_mode <= MODE_PLAIN;
    end else begin
      slice_valid <= operand_valid;
      if (operand_valid) begin
        slice_mode <= operand_mode;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      for (int m = 0; m < 4; m++) begin
        slice_low[m] <= factor_a[m] * $signed({1'b0, factor_b[m][10:0]});
        slice_high[m] <= factor_a[m] * $signed(factor_b[m][20:11]);
      end
    end
  end

  // products and combination
  logic signed [45:0] product [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      product[m] = 46'(slice_low[m]) + (46'(slice_high[m]) <<< 11);
    end
  end

  always_ff @(posedge clk) begin
    if (slice_valid) begin
      case (slice_mode)
        MODE_CONJ: begin
          p_re <= product[0] + product[1];
          p_im <= product[2] - product[3];
        end
        MODE_WIDE: begin
          p_re <= (product[0] <<< 12) + product[1];
          p_im <= (product[2] <<< 12) + product[3];
        end
        default: begin
          p_re <= product[0] - product[1];
          p_im <= product[2] + product[3];
        end
      endcase
    end
  end

endmodule
