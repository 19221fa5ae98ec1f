// Rotation of each received vector by the unitary factor (tree blocks) or by
// the MMSE filter (linear blocks). rot_start comes one cycle ahead of the
// entry and the vector, which are registered in the next cycle. Then eight
// 12 x 14 multipliers form one part of one layer per cycle, layer 3 first.
// Each multiplier leaves its product as a sum and a carry word, the second
// stage reduces all of them to one pair, and the third adds it, rounds and
// saturates.
module mdet_rotate (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          rot_start,
  input  logic [111:0]  rot_vec,
  input  logic [684:0]  rot_entry,

  output logic          tree_start,
  output logic [300:0]  tree_entry,
  output logic          yt_valid,
  output logic [1:0]    yt_layer,
  output logic [15:0]   yt_re,
  output logic [15:0]   yt_im,

  output logic          idle
);

  // load strobes
  // About 800 flops take the entry and the vector in one cycle. Each group
  // gets its own copy of the registered frame pulse, so no strobe waits for
  // a buffer tree behind another.
  logic load;
  logic load_weight;
  logic load_sample;
  logic load_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load <= 1'b0;
    end else begin
      load <= rot_start;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    load_weight <= rot_start;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    load_sample <= rot_start;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    load_entry <= rot_start;
  end

  // sequencing
  logic       busy;
  logic [2:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= 3'd0;
      tree_start <= 1'b0;
    end else begin
      tree_start <= load;
      if (load) begin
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
    if (load_entry) begin
      tree_entry <= rot_entry[684:384];
      linear <= (rot_entry[684:682] == 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (load_weight) begin
      for (int j = 0; j < 4; j++) begin
        weight[j] <= rot_entry[96 * (3 - j) +: 96];
      end
    end else if (busy & phase[0]) begin
      for (int j = 0; j < 3; j++) begin
        weight[j] <= weight[j + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_sample) begin
      for (int r = 0; r < 4; r++) begin
        sample_a[r] <= rot_vec[28 * r +: 14];
        sample_b[r] <= rot_vec[28 * r + 14 +: 14];
      end
    end else if (busy) begin
      for (int r = 0; r < 4; r++) begin
        sample_a[r] <= sample_b[r];
        sample_b[r] <= sample_a[r];
      end
    end
  end

  // multiplier stage 1: products as sum and carry words
  // A radix-4 Booth multiplier has seven partial products and a row of their
  // negation bits. Four carry-save levels reduce them to two words, and the
  // carry-propagate adder is left to the last stage. Everything is modulo
  // 2^29, like the sum in stage 2. The product registers load every cycle.
  // Their inputs hold while busy is low, so they settle one cycle after the
  // last phase, before idle can rise. The real part subtracts the B products,
  // so their words are inverted here, where there is time for the wide
  // fanout of the phase, and the offset of stage 2 puts back the missing ones.

  // carry-save adder, three words to two
  function automatic logic [57:0] compress(
    input logic [28:0] a,
    input logic [28:0] b,
    input logic [28:0] c
  );
    logic [27:0] majority;
    majority = (a[27:0] & b[27:0]) | (a[27:0] & c[27:0]) | (b[27:0] & c[27:0]);
    compress = {a ^ b ^ c, majority, 1'b0};
  endfunction

  function automatic logic [57:0] booth(
    input logic [11:0] coefficient,
    input logic [13:0] sample
  );
    logic [28:0] wide;
    logic [14:0] digits;
    logic [28:0] row [8];
    logic [28:0] level1 [6];
    logic [28:0] level2 [4];
    logic [28:0] level3 [3];
    wide = 29'(signed'(coefficient));
    digits = {sample, 1'b0};
    row[7] = '0;
    for (int j = 0; j < 7; j++) begin
      logic        one;
      logic        two;
      logic        negative;
      logic [28:0] magnitude;
      one = digits[2 * j + 1] ^ digits[2 * j];
      two = (digits[2 * j + 2] & ~digits[2 * j + 1] & ~digits[2 * j])
          | (~digits[2 * j + 2] & digits[2 * j + 1] & digits[2 * j]);
      negative = digits[2 * j + 2];
      magnitude = one ? wide : (two ? wide << 1 : 29'd0);
      row[j] = (magnitude ^ {29{negative}}) << (2 * j);
      row[7][2 * j] = negative;
    end
    {level1[0], level1[1]} = compress(row[0], row[1], row[2]);
    {level1[2], level1[3]} = compress(row[3], row[4], row[5]);
    level1[4] = row[6];
    level1[5] = row[7];
    {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
    {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
    {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    booth = compress(level3[0], level3[1], level3[2]);
  endfunction

  logic signed [11:0] weight_re [4];
  logic signed [11:0] weight_im [4];
  logic [28:0]        sum_a [4];
  logic [28:0]        carry_a [4];
  logic [28:0]        sum_b [4];
  logic [28:0]        carry_b [4];
  logic               product_valid;
  logic               product_im;
  logic [1:0]         product_layer;
  logic               product_linear;

  for (genvar r = 0; r < 4; r++) begin : g_weight
    assign weight_re[r] = weight[0][24 * r +: 12];
    assign weight_im[r] = weight[0][24 * r + 12 +: 12];
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      {sum_a[r], carry_a[r]} <= booth(weight_re[r], sample_a[r]);
      {sum_b[r], carry_b[r]} <= booth(weight_im[r], sample_b[r]) ^ {58{~phase[0]}};
    end
  end

  always_ff @(posedge clk) begin
    if (busy) begin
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

  // multiplier stage 2: the eight products as sixteen words and the offset,
  // reduced to a sum and a carry word
  // For the real part the offset puts back the ones missing from the inverted
  // B words (2 for each of the four products), together with the rounding
  // constant. Everything is exact modulo 2^29 because the total fits in 29
  // bits.
  // Bits 1 and 0 of the last carry word are always zero, because two of the
  // three words that it comes from are carry words, which start at bit 1.
  // Bits 1 and 0 of the pair therefore never carry into bit 2, and only
  // bits 28:2 are registered.
  logic [28:0] offset;
  logic [28:0] row0 [17];
  logic [28:0] row1 [12];
  logic [28:0] row2 [8];
  logic [28:0] row3 [6];
  logic [28:0] row4 [4];
  logic [28:0] row5 [3];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [28:0] sum_next;
  logic [28:0] carry_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [28:2] save_sum;
  logic [28:2] save_carry;
  logic        pair_valid;
  logic        pair_im;
  logic [1:0]  pair_layer;
  logic        pair_linear;

  assign offset = (product_linear ? 29'd128 : 29'd512) + (product_im ? 29'd0 : 29'd8);

  // Wallace tree, 17 rows to 2 in six levels
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      row0[4 * r] = sum_a[r];
      row0[4 * r + 1] = carry_a[r];
      row0[4 * r + 2] = sum_b[r];
      row0[4 * r + 3] = carry_b[r];
    end
    row0[16] = offset;
    for (int g = 0; g < 5; g++) begin
      {row1[2 * g], row1[2 * g + 1]} = compress(row0[3 * g], row0[3 * g + 1], row0[3 * g + 2]);
    end
    row1[10] = row0[15];
    row1[11] = row0[16];
    for (int g = 0; g < 4; g++) begin
      {row2[2 * g], row2[2 * g + 1]} = compress(row1[3 * g], row1[3 * g + 1], row1[3 * g + 2]);
    end
    for (int g = 0; g < 2; g++) begin
      {row3[2 * g], row3[2 * g + 1]} = compress(row2[3 * g], row2[3 * g + 1], row2[3 * g + 2]);
    end
    row3[4] = row2[6];
    row3[5] = row2[7];
    for (int g = 0; g < 2; g++) begin
      {row4[2 * g], row4[2 * g + 1]} = compress(row3[3 * g], row3[3 * g + 1], row3[3 * g + 2]);
    end
    {row5[0], row5[1]} = compress(row4[0], row4[1], row4[2]);
    row5[2] = row4[3];
    {sum_next, carry_next} = compress(row5[0], row5[1], row5[2]);
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      save_sum <= sum_next[28:2];
      save_carry <= carry_next[28:2];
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

  // adder stage: carry-select sum of bits 28:8, round, saturate
  // Bits 7:2 only give the carry into bit 8. Bits 17:8 and 28:18 are added
  // for both carries, and the overflow test runs on both upper sums.
  // Only the carry out of bits 7:2 is used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]  low_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0] mid_sum [2];
  logic [10:0] top_sum [2];
  logic [1:0]  over;
  logic        mid_carry;
  logic        top_carry;
  logic [9:0]  mid;
  logic [7:0]  top;
  logic        sign;
  logic        overflow;
  logic [15:0] rounded;
  logic [15:0] saturated;

  assign low_sum = {1'b0, save_sum[7:2]} + {1'b0, save_carry[7:2]};
  assign mid_carry = low_sum[6];

  for (genvar v = 0; v < 2; v++) begin : g_select
    assign mid_sum[v] = {1'b0, save_sum[17:8]} + {1'b0, save_carry[17:8]} + 11'(v);
    assign top_sum[v] = save_sum[28:18] + save_carry[28:18] + 11'(v);
    assign over[v] = pair_linear ? (top_sum[v][10:5] != {6{top_sum[v][10]}})
                                 : (top_sum[v][10:7] != {4{top_sum[v][10]}});
  end

  assign mid = mid_carry ? mid_sum[1][9:0] : mid_sum[0][9:0];
  assign top_carry = mid_carry ? mid_sum[1][10] : mid_sum[0][10];
  assign top = top_carry ? top_sum[1][7:0] : top_sum[0][7:0];
  assign sign = top_carry ? top_sum[1][10] : top_sum[0][10];
  assign overflow = top_carry ? over[1] : over[0];
  assign rounded = pair_linear ? {top[5:0], mid} : {top[7:0], mid[9:2]};
  assign saturated = overflow ? {sign, {15{~sign}}} : rounded;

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

  assign idle = ~load & ~busy & ~product_valid & ~pair_valid & ~yt_valid & ~tree_start;

endmodule
