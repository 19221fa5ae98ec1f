// Max-log LLRs for one vector per srv_valid, packed eight to a beat in
// transmit-layer order. The first stage registers the survivors with their
// metric order, best survivor and bits in beat order, or the clamped
// magnitudes of a linear estimate. The later stages run once per beat, with
// eight slots that each find a difference, scale it by lambda and saturate it.
module mdet_llr #(
  parameter int K = 5
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             srv_valid,
  input  logic [K*16-1:0]  srv_metric,
  // The low bit of every odd level is always set.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [K*24-1:0]  srv_symbol,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [K-1:0]     srv_live,
  input  logic [127:0]     srv_estimate,
  input  logic [44:0]      srv_params,

  output logic             beat_valid,
  output logic [47:0]      beat_data,
  output logic             beat_last,

  output logic             idle
);

  // vector fields
  logic [7:0] in_lambda [4];
  logic [1:0] in_perm [4];
  logic [1:0] in_modulation;
  logic       in_linear;

  for (genvar k = 0; k < 4; k++) begin : g_field
    assign in_lambda[k] = srv_params[8 * k +: 8];
    assign in_perm[k] = srv_params[32 + 2 * k +: 2];
  end

  assign in_modulation = srv_params[41:40];
  assign in_linear = (srv_params[44:42] == 3'd0);

  // transmit layer of each sorted layer
  logic [3:0] layer_source [4];

  for (genvar i = 0; i < 4; i++) begin : g_source
    for (genvar k = 0; k < 4; k++) begin : g_sorted
      assign layer_source[i][k] = (in_perm[k] == 2'(i));
    end
  end

  // lambda in transmit order
  logic [7:0] in_lambda_tx [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      in_lambda_tx[i] = in_linear ? in_lambda[i] : 8'd0;
      for (int k = 0; k < 4; k++) begin
        if (!in_linear && layer_source[i][k]) begin
          in_lambda_tx[i] = in_lambda_tx[i] | in_lambda[k];
        end
      end
    end
  end

  // survivor bits in transmit order
  // Bit 4i + b is bit b of transmit layer i. b0 and b1 are the signs of the
  // levels, and b2, b3 mark the outer 16-QAM levels (+-3).
  logic [3:0]  sorted_bits [K][4];
  logic [15:0] in_bits [K];

  for (genvar s = 0; s < K; s++) begin : g_survivor
    for (genvar k = 0; k < 4; k++) begin : g_layer
      logic [1:0] level_i;
      logic [1:0] level_q;
      assign level_i = srv_symbol[24 * s + 6 * k + 1 +: 2];
      assign level_q = srv_symbol[24 * s + 6 * k + 4 +: 2];
      assign sorted_bits[s][k] = {level_q[1] ^ level_q[0], level_i[1] ^ level_i[0], level_q[1], level_i[1]};
    end
  end

  always_comb begin
    for (int s = 0; s < K; s++) begin
      in_bits[s] = '0;
      for (int i = 0; i < 4; i++) begin
        for (int k = 0; k < 4; k++) begin
          if (layer_source[i][k]) begin
            in_bits[s][4 * i +: 4] = in_bits[s][4 * i +: 4] | sorted_bits[s][k];
          end
        end
      end
    end
  end

  // survivor bits in beat order
  // Bit 8j + n feeds slot n of beat j. 16-QAM already has this order, and
  // QPSK packs its two bits per layer into the first beat.
  logic [15:0] in_slot_bits [K];

  for (genvar s = 0; s < K; s++) begin : g_slot_bits
    logic [7:0] narrow;
    for (genvar n = 0; n < 8; n++) begin : g_narrow
      assign narrow[n] = in_bits[s][4 * (n / 2) + n % 2];
    end
    assign in_slot_bits[s] = in_modulation[0] ? in_bits[s] : {8'd0, narrow};
  end

  // metric order
  // ahead[s][t] for s < t says survivor s wins against t (ties go to the lower
  // index). The lower triangle is never read.
  logic [K-1:0] in_ahead [K];

  always_comb begin
    for (int s = 0; s < K; s++) begin
      in_ahead[s] = '0;
      for (int t = s + 1; t < K; t++) begin
        in_ahead[s][t] = (srv_metric[16 * s +: 16] <= srv_metric[16 * t +: 16]);
      end
    end
  end

  // best survivor
  logic [K-1:0] in_best;
  logic [15:0]  in_best_metric;

  always_comb begin
    for (int s = 0; s < K; s++) begin
      in_best[s] = srv_live[s];
      for (int t = 0; t < K; t++) begin
        if (t > s) begin
          in_best[s] = in_best[s] & (~srv_live[t] | in_ahead[s][t]);
        end else if (t < s) begin
          in_best[s] = in_best[s] & (~srv_live[t] | ~in_ahead[t][s]);
        end
      end
    end
  end

  always_comb begin
    in_best_metric = '0;
    for (int s = 0; s < K; s++) begin
      in_best_metric = in_best_metric | (srv_metric[16 * s +: 16] & {16{in_best[s]}});
    end
  end

  // linear estimate magnitudes
  // Magnitudes from 2048 up all give the outer limit of every bit, so we clamp
  // to 2047 before the shift to z units.
  logic [10:0] in_clamped [8];
  logic [13:0] in_magnitude [8];
  logic [7:0]  in_negative;

  for (genvar c = 0; c < 8; c++) begin : g_part
    logic signed [15:0] estimate;
    logic [16:0]        absolute;
    logic [10:0]        clamped;
    assign estimate = srv_estimate[16 * c +: 16];
    assign absolute = estimate[15] ? 17'(-17'(estimate)) : 17'(estimate);
    assign clamped = (absolute > 17'd2047) ? 11'd2047 : absolute[10:0];
    assign in_clamped[c] = clamped;
    assign in_magnitude[c] = 14'(clamped) << in_modulation;
    assign in_negative[c] = estimate[15];
  end

  // vector register
  // The bits of the next beat move down after every beat. The vector and
  // operand registers load the tree's outputs in every cycle without a vector
  // in its beats, rather than on srv_valid, which comes from the far side of
  // the tree and would steer about 500 flops. The tree holds its outputs
  // between pulses, and a pulse never comes during the beats, because
  // vectors are 8 cycles apart and take at most 4 beats. Each group has its
  // own copy of the active flag.
  logic [K-1:0][15:0]  metric;
  logic [K-1:0][K-1:0] ahead;
  logic [K-1:0][15:0]  bits;
  logic [K-1:0][7:0]   beat_bits;
  logic [K-1:0]        live;
  logic [K-1:0]        best;
  logic [15:0]         best_metric;
  logic [7:0]          lambda [4];
  logic [7:0][13:0]    magnitude;
  logic [7:0]          negative;
  logic [1:0]          modulation;
  logic                linear;
  logic                active;
  logic                vector_active;
  logic                field_active;
  logic                operand_active;
  logic [1:0]          beat;
  logic                final_beat;

  always_ff @(posedge clk) begin
    if (!vector_active) begin
      for (int s = 0; s < K; s++) begin
        metric[s] <= srv_metric[16 * s +: 16];
        ahead[s] <= in_ahead[s];
        bits[s] <= in_slot_bits[s];
      end
      live <= srv_live;
      best <= in_best;
      best_metric <= in_best_metric;
    end else begin
      for (int s = 0; s < K; s++) begin
        bits[s][7:0] <= bits[s][15:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!field_active) begin
      for (int i = 0; i < 4; i++) begin
        lambda[i] <= in_lambda_tx[i];
      end
      for (int c = 0; c < 8; c++) begin
        magnitude[c] <= in_magnitude[c];
      end
      negative <= in_negative;
      modulation <= in_modulation;
      linear <= in_linear;
    end
  end

  // beat sequencing
  assign final_beat = (beat == modulation);

  for (genvar s = 0; s < K; s++) begin : g_beat_bits
    assign beat_bits[s] = bits[s][7:0];
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      beat <= 2'd0;
    end else if (srv_valid) begin
      active <= 1'b1;
      beat <= 2'd0;
    end else if (active) begin
      active <= ~final_beat;
      beat <= final_beat ? 2'd0 : beat + 2'd1;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_active <= 1'b0;
    end else if (srv_valid) begin
      vector_active <= 1'b1;
    end else if (active) begin
      vector_active <= ~final_beat;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_active <= 1'b0;
    end else if (srv_valid) begin
      field_active <= 1'b1;
    end else if (active) begin
      field_active <= ~final_beat;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_active <= 1'b0;
    end else if (srv_valid) begin
      operand_active <= 1'b1;
    end else if (active) begin
      operand_active <= ~final_beat;
    end
  end

  // operands of the coming beat
  // Beat 0 selects straight from the new estimate and every later beat from
  // the vector register, so the slot logic starts from flops. The sources of
  // beat 0 are constants for each modulation, and the modulation from the tree
  // only picks one of the four, already shifted, with no decoding in between.
  logic [13:0] operand_magnitude [8];
  logic [7:0]  operand_negative;
  logic [1:0]  operand_depth [8];
  logic [1:0]  operand_height [8];
  logic [1:0]  operand_layer [8];
  logic [1:0]  next_beat;

  assign next_beat = beat + 2'd1;

  for (genvar n = 0; n < 8; n++) begin : g_operand
    logic [13:0] first_magnitude [4];
    logic [3:0]  first_negative;
    logic [1:0]  first_depth [4];
    logic [1:0]  first_height [4];
    logic [1:0]  first_layer [4];
    logic [1:0]  next_layer;
    logic [2:0]  next_bit;

    for (genvar m = 0; m < 4; m++) begin : g_first
      logic [1:0] layer;
      logic [2:0] bit_index;

      mdet_llr_source #(
        .SLOT (n)
      ) u_first (
        .modulation (2'(m)),
        .beat       (2'd0),
        .layer      (layer),
        .bit_index  (bit_index)
      );

      assign first_magnitude[m] = 14'(in_clamped[{layer, bit_index[0]}]) << m;
      assign first_negative[m] = in_negative[{layer, bit_index[0]}];
      assign first_depth[m] = bit_index[2:1];
      assign first_height[m] = 2'(m) - bit_index[2:1];
      assign first_layer[m] = layer;
    end

    mdet_llr_source #(
      .SLOT (n)
    ) u_next (
      .modulation (modulation),
      .beat       (next_beat),
      .layer      (next_layer),
      .bit_index  (next_bit)
    );

    always_ff @(posedge clk) begin
      if (!operand_active) begin
        operand_magnitude[n] <= first_magnitude[in_modulation];
        operand_negative[n] <= first_negative[in_modulation];
        operand_depth[n] <= first_depth[in_modulation];
        operand_height[n] <= first_height[in_modulation];
        operand_layer[n] <= first_layer[in_modulation];
      end else begin
        operand_magnitude[n] <= magnitude[{next_layer, next_bit[0]}];
        operand_negative[n] <= negative[{next_layer, next_bit[0]}];
        operand_depth[n] <= next_bit[2:1];
        operand_height[n] <= modulation - next_bit[2:1];
        operand_layer[n] <= next_layer;
      end
    end
  end

  // metrics above the best
  logic [K-1:0][15:0] excess;

  for (genvar s = 0; s < K; s++) begin : g_excess
    assign excess[s] = metric[s] - best_metric;
  end

  // slot differences
  logic [15:0]        slot_value [8];
  logic [7:0]         slot_negate;
  logic [7:0]         slot_one;
  logic [7:0]         slot_zero;
  logic [7:0]         slot_lambda [8];
  logic               slot_valid;
  logic               slot_last;
  logic               slot_linear;

  for (genvar n = 0; n < 8; n++) begin : g_slot
    logic [15:0]        value;
    logic               negate;
    logic               has_one;
    logic               has_zero;
    logic [15:0]        tree_value;
    logic               tree_negate;
    logic               tree_one;
    logic               tree_zero;
    logic [14:0]        linear_value;
    logic               linear_negate;

    mdet_llr_tree #(
      .K    (K),
      .SLOT (n)
    ) u_tree (
      .excess      (excess),
      .ahead       (ahead),
      .bits        (beat_bits),
      .live        (live),
      .best        (best),
      .magnitude   (tree_value),
      .negate      (tree_negate),
      .has_one     (tree_one),
      .has_zero    (tree_zero)
    );

    mdet_llr_linear u_linear (
      .magnitude (operand_magnitude[n]),
      .negative  (operand_negative[n]),
      .depth     (operand_depth[n]),
      .height    (operand_height[n]),
      .distance  (linear_value),
      .negate    (linear_negate)
    );

    assign value = linear ? 16'(linear_value) : tree_value;
    assign negate = linear ? linear_negate : tree_negate;
    assign has_one = linear | tree_one;
    assign has_zero = linear | tree_zero;

    always_ff @(posedge clk) begin
      if (active) begin
        slot_value[n] <= value;
        slot_negate[n] <= negate;
        slot_one[n] <= has_one;
        slot_zero[n] <= has_zero;
        slot_lambda[n] <= lambda[operand_layer[n]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      slot_last <= final_beat;
      slot_linear <= linear;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= active;
    end
  end

  // scaling
  // rnd(-x, n) is -((x + 2^(n-1) - 1) >> n), so a negative difference only
  // lowers the rounding offset by one and the product stays unsigned. The
  // product and offset leave this stage in carry-save form, as the upper sum
  // and carry bits and the carry out of the bits below 2^11; the next stage
  // adds them.
  logic [12:0] scaled_sum [8];
  logic [12:0] scaled_carry [8];
  logic [7:0]  scaled_round;
  logic [7:0]  scaled_negate;
  logic [7:0]  scaled_one;
  logic [7:0]  scaled_zero;
  logic        scaled_valid;
  logic        scaled_last;
  logic        scaled_linear;

  for (genvar n = 0; n < 8; n++) begin : g_scale
    logic [12:0] offset;
    logic [23:0] row [9];
    logic [23:0] sum1 [3];
    logic [23:0] carry1 [3];
    logic [23:0] sum2 [2];
    logic [23:0] carry2 [2];
    logic [23:0] sum3;
    logic [23:0] carry3;
    logic [23:0] sum4;
    logic [23:0] carry4;
    // Only the carry out of the low bits is used.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [11:0] low;
    /* verilator lint_on UNUSEDSIGNAL */

    assign offset = (slot_linear ? 13'd4096 : 13'd1024) - 13'(slot_negate[n]);

    // partial products and offset
    for (genvar j = 0; j < 8; j++) begin : g_row
      assign row[j] = 24'(slot_value[n] & {16{slot_lambda[n][j]}}) << j;
    end

    assign row[8] = 24'(offset);

    // carry-save adders
    // The product with the offset stays below 2^24, so carries out of bit 23
    // are dropped.
    for (genvar g = 0; g < 3; g++) begin : g_level1
      assign sum1[g] = row[3 * g] ^ row[3 * g + 1] ^ row[3 * g + 2];
      assign carry1[g] = ((row[3 * g] & row[3 * g + 1]) | (row[3 * g] & row[3 * g + 2]) | (row[3 * g + 1] & row[3 * g + 2])) << 1;
    end

    assign sum2[0] = sum1[0] ^ carry1[0] ^ sum1[1];
    assign carry2[0] = ((sum1[0] & carry1[0]) | (sum1[0] & sum1[1]) | (carry1[0] & sum1[1])) << 1;
    assign sum2[1] = carry1[1] ^ sum1[2] ^ carry1[2];
    assign carry2[1] = ((carry1[1] & sum1[2]) | (carry1[1] & carry1[2]) | (sum1[2] & carry1[2])) << 1;

    assign sum3 = sum2[0] ^ carry2[0] ^ sum2[1];
    assign carry3 = ((sum2[0] & carry2[0]) | (sum2[0] & sum2[1]) | (carry2[0] & sum2[1])) << 1;

    assign sum4 = sum3 ^ carry3 ^ carry2[1];
    assign carry4 = ((sum3 & carry3) | (sum3 & carry2[1]) | (carry3 & carry2[1])) << 1;

    // carry into 2^11
    assign low = 12'(sum4[10:0]) + 12'(carry4[10:0]);

    always_ff @(posedge clk) begin
      if (slot_valid) begin
        scaled_sum[n] <= sum4[23:11];
        scaled_carry[n] <= carry4[23:11];
        scaled_round[n] <= low[11];
        scaled_negate[n] <= slot_negate[n];
        scaled_one[n] <= slot_one[n];
        scaled_zero[n] <= slot_zero[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      scaled_last <= slot_last;
      scaled_linear <= slot_linear;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= slot_valid;
    end
  end

  // saturation and clipping
  localparam logic [5:0] LIMIT_HIGH = 6'd31;
  localparam logic [5:0] LIMIT_LOW = 6'b100001;

  logic [5:0] llr [8];

  for (genvar n = 0; n < 8; n++) begin : g_clip
    logic [12:0] scaled;
    logic [12:0] shifted;
    logic [4:0]  limited;
    logic [5:0]  signed_llr;
    assign scaled = scaled_sum[n] + scaled_carry[n] + 13'(scaled_round[n]);
    assign shifted = scaled_linear ? (scaled >> 2) : scaled;
    assign limited = (shifted > 13'd31) ? 5'd31 : shifted[4:0];
    assign signed_llr = scaled_negate[n] ? -{1'b0, limited} : {1'b0, limited};
    assign llr[n] = !scaled_one[n] ? LIMIT_HIGH
                  : !scaled_zero[n] ? LIMIT_LOW
                  : signed_llr;
  end

  always_ff @(posedge clk) begin
    if (scaled_valid) begin
      for (int n = 0; n < 8; n++) begin
        beat_data[6 * n +: 6] <= llr[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= scaled_valid;
      beat_last <= scaled_valid & scaled_last;
    end
  end

  assign idle = ~active & ~slot_valid & ~scaled_valid & ~beat_valid;

endmodule
