// Rotation of each received vector by the unitary factor (tree blocks) or by
// the MMSE filter (linear blocks). The entry and the vector are registered on
// rot_start, then eight 12 x 14 multipliers form one part of one layer per
// cycle, layer 3 first. Each multiplier is built from two 12 x 7 halves, so the
// product spans two stages and a third stage rounds and saturates.
module mdet_rotate (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          rot_start,
  input  logic [111:0]  rot_vec,
  // Bits 1023:685 of the entry are zero and bits 384 up pass to the tree.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1023:0] rot_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic          tree_start,
  output logic [300:0]  tree_entry,
  output logic          yt_valid,
  output logic [1:0]    yt_layer,
  output logic [15:0]   yt_re,
  output logic [15:0]   yt_im,

  output logic          idle
);

  // sequencing
  logic       busy;
  logic [2:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= 3'd0;
      tree_start <= 1'b0;
    end else begin
      tree_start <= rot_start;
      if (rot_start) begin
        busy <= 1'b1;
        phase <= 3'd0;
      end else if (busy) begin
        busy <= (phase != 3'd7);
        phase <= phase + 3'd1;
      end
    end
  end

  // weight and sample registers
  // weight[0] always holds the layer in work, so the multipliers need no
  // layer mux. The samples swap every cycle: A takes I for the real part and Q
  // for the imaginary part, B the other one.
  logic [95:0] weight [4];
  logic [13:0] sample_a [4];
  logic [13:0] sample_b [4];
  logic        linear;

  always_ff @(posedge clk) begin
    if (rot_start) begin
      tree_entry <= rot_entry[684:384];
      linear <= (rot_entry[684:682] == 3'd0);
      for (int j = 0; j < 4; j++) begin
        weight[j] <= rot_entry[96 * (3 - j) +: 96];
      end
      for (int r = 0; r < 4; r++) begin
        sample_a[r] <= rot_vec[28 * r +: 14];
        sample_b[r] <= rot_vec[28 * r + 14 +: 14];
      end
    end else if (busy) begin
      for (int r = 0; r < 4; r++) begin
        sample_a[r] <= sample_b[r];
        sample_b[r] <= sample_a[r];
      end
      if (phase[0]) begin
        for (int j = 0; j < 3; j++) begin
          weight[j] <= weight[j + 1];
        end
      end
    end
  end

  // multiplier stage 1: half products
  // The real part subtracts the B products, so they leave this stage
  // inverted. The adder stage puts back the missing ones (128 + 1 for each
  // of the four products) together with the rounding offset, so the
  // subtraction costs no carry chain and no operand.
  logic signed [11:0] weight_re [4];
  logic signed [11:0] weight_im [4];
  logic signed [18:0] low_a [4];
  logic signed [18:0] high_a [4];
  logic signed [18:0] low_b [4];
  logic signed [18:0] high_b [4];
  logic               product_valid;
  logic               product_im;
  logic [1:0]         product_layer;
  logic               product_linear;

  for (genvar r = 0; r < 4; r++) begin : g_weight
    assign weight_re[r] = weight[0][24 * r +: 12];
    assign weight_im[r] = weight[0][24 * r + 12 +: 12];
  end

  always_ff @(posedge clk) begin
    if (busy) begin
      for (int r = 0; r < 4; r++) begin
        low_a[r] <= weight_re[r] * $signed({1'b0, sample_a[r][6:0]});
        high_a[r] <= weight_re[r] * $signed(sample_a[r][13:7]);
        low_b[r] <= (weight_im[r] * $signed({1'b0, sample_b[r][6:0]})) ^ $signed({19{~phase[0]}});
        high_b[r] <= (weight_im[r] * $signed(sample_b[r][13:7])) ^ $signed({19{~phase[0]}});
      end
      product_im <= phase[0];
      product_layer <= ~phase[2:1];
      product_linear <= linear;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= busy;
    end
  end

  // multiplier stage 2: products summed by antenna pairs
  logic signed [27:0] high_a_wide [4];
  logic signed [27:0] low_a_wide [4];
  logic signed [27:0] high_b_wide [4];
  logic signed [27:0] low_b_wide [4];
  logic signed [27:0] pair_next [2];
  logic signed [27:0] pair_sum [2];
  logic               pair_valid;
  logic               pair_im;
  logic [1:0]         pair_layer;
  logic               pair_linear;

  for (genvar r = 0; r < 4; r++) begin : g_term
    assign high_a_wide[r] = 28'(high_a[r]);
    assign low_a_wide[r] = 28'(low_a[r]);
    assign high_b_wide[r] = 28'(high_b[r]);
    assign low_b_wide[r] = 28'(low_b[r]);
  end

  for (genvar p = 0; p < 2; p++) begin : g_pair
    assign pair_next[p] = (high_a_wide[2 * p] <<< 7) + low_a_wide[2 * p]
                        + (high_a_wide[2 * p + 1] <<< 7) + low_a_wide[2 * p + 1]
                        + (high_b_wide[2 * p] <<< 7) + low_b_wide[2 * p]
                        + (high_b_wide[2 * p + 1] <<< 7) + low_b_wide[2 * p + 1];
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      pair_sum[0] <= pair_next[0];
      pair_sum[1] <= pair_next[1];
      pair_im <= product_im;
      pair_layer <= product_layer;
      pair_linear <= product_linear;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= product_valid;
    end
  end

  // adder stage: sum, round, saturate
  logic signed [28:0] offset;
  logic signed [28:0] total;
  logic signed [20:0] rounded;
  logic signed [15:0] saturated;

  assign offset = (pair_linear ? 29'sd128 : 29'sd512) + (pair_im ? 29'sd0 : 29'sd516);
  assign total = 29'(pair_sum[0]) + 29'(pair_sum[1]) + offset;
  assign rounded = pair_linear ? 21'(total >>> 8) : 21'(total >>> 10);
  assign saturated = (rounded > 21'sd32767) ? 16'sh7fff
                   : (rounded < -21'sd32768) ? 16'sh8000
                   : rounded[15:0];

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      if (pair_im) begin
        yt_im <= saturated;
      end else begin
        yt_re <= saturated;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      yt_valid <= 1'b0;
      yt_layer <= 2'd0;
    end else begin
      yt_valid <= pair_valid & pair_im;
      if (pair_valid) begin
        yt_layer <= pair_layer;
      end
    end
  end

  assign idle = ~busy & ~product_valid & ~pair_valid & ~yt_valid & ~tree_start;

endmodule
