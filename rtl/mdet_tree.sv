// K-best tree engine. Each vector runs eight passes, one real level each,
// around a three-stage loop: children and their metrics, the rank-by-count
// merge, then reselection of the survivors with their next targets. Three
// vectors share the loop, one per stage, so a vector takes 24 cycles and one
// leaves every 8. Vectors wait in four input slots until their bottom layer
// has arrived and the loop position passing stage 3 is free.
module mdet_tree #(
  parameter int K = 5
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            tree_start,
  input  logic [300:0]    tree_entry,
  input  logic            yt_valid,
  input  logic [1:0]      yt_layer,
  input  logic [15:0]     yt_re,
  input  logic [15:0]     yt_im,
  output logic            srv_valid,
  output logic [K*16-1:0] srv_metric,
  output logic [K*24-1:0] srv_symbol,
  output logic [K-1:0]    srv_live,
  output logic [127:0]    srv_estimate,
  output logic [44:0]     srv_params,
  output logic            idle
);

  localparam int C = 4 * K;

  // 3 r for an unsigned r_kk and for a signed weight
  function automatic logic [17:0] diag_triple(input logic [15:0] value);
    diag_triple = {2'd0, value} + {1'b0, value, 1'b0};
  endfunction

  // -r and -3 r of the diagonal, and the saturation bounds r s + 65519 of the
  // children s = -3, -1, +1, +3
  function automatic logic [16:0] diag_minus(input logic [15:0] value);
    diag_minus = 17'd0 - {1'b0, value};
  endfunction

  function automatic logic [18:0] diag_minus3(input logic [15:0] value);
    diag_minus3 = 19'd0 - {3'd0, value} - {2'd0, value, 1'b0};
  endfunction

  function automatic logic [3:0][18:0] diag_bound(input logic [15:0] value);
    logic [18:0] single;
    logic [18:0] double;
    single = {3'd0, value};
    double = {2'd0, value, 1'b0};
    diag_bound[0] = 19'd65519 - single - double;
    diag_bound[1] = 19'd65519 - single;
    diag_bound[2] = 19'd65519 + single;
    diag_bound[3] = 19'd65519 + single + double;
  endfunction

  function automatic logic [17:0] weight_triple(input logic [15:0] value);
    weight_triple = {{2{value[15]}}, value} + {value[15], value, 1'b0};
  endfunction

  // input slots
  logic [3:0][255:0]     slot_triangle;
  logic [3:0][2:0]       slot_split;
  logic [3:0]            slot_wide;
  logic [3:0][44:0]      slot_params;
  logic [3:0][3:0][31:0] slot_estimate;
  logic [3:0]            slot_waiting;
  logic                  entry_waiting;
  logic [1:0]            following_pointer;
  logic [3:0]            slot_bottom;
  logic [1:0]            start_pointer;
  logic [1:0]            enter_pointer;
  logic [3:0][1:0]       layer_pointer;
  logic                  bottom_now;
  logic                  ready;
  logic                  enter;

  always_ff @(posedge clk) begin
    if (tree_start) begin
      slot_triangle[start_pointer] <= tree_entry[255:0];
      slot_split[start_pointer] <= tree_entry[300:298];
      slot_wide[start_pointer] <= tree_entry[296];
      slot_params[start_pointer] <= tree_entry[300:256];
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    for (genvar layer = 0; layer < 4; layer++) begin : g_layer
      always_ff @(posedge clk) begin
        if (yt_valid && yt_layer == 2'(layer) && layer_pointer[layer] == 2'(slot)) begin
          slot_estimate[slot][layer] <= {yt_im, yt_re};
        end
      end
    end
  end

  // Each layer has its own write pointer because layer 3 of the next vector
  // can arrive before layer 0 of this one. entry_waiting is a copy of
  // slot_waiting[enter_pointer], so that the pointer's select stays off the
  // enables of the loop register.
  assign following_pointer = enter_pointer + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_waiting <= '0;
      entry_waiting <= 1'b0;
      slot_bottom <= '0;
      start_pointer <= '0;
      enter_pointer <= '0;
      layer_pointer <= '0;
    end else begin
      if (tree_start) begin
        slot_waiting[start_pointer] <= 1'b1;
        slot_bottom[start_pointer] <= 1'b0;
        start_pointer <= start_pointer + 2'd1;
      end
      if (yt_valid) begin
        layer_pointer[yt_layer] <= layer_pointer[yt_layer] + 2'd1;
      end
      if (yt_valid && yt_layer == 2'd3) begin
        slot_bottom[layer_pointer[3]] <= 1'b1;
      end
      if (enter) begin
        slot_waiting[enter_pointer] <= 1'b0;
        enter_pointer <= following_pointer;
        entry_waiting <= slot_waiting[following_pointer] | (tree_start && start_pointer == following_pointer);
      end else if (tree_start && start_pointer == enter_pointer) begin
        entry_waiting <= 1'b1;
      end
    end
  end

  assign bottom_now = yt_valid & (yt_layer == 2'd3) & (layer_pointer[3] == enter_pointer);
  assign ready = entry_waiting & (slot_bottom[enter_pointer] | bottom_now);

  // loop registers after stage 3 (loop_), stage 1 (enum_) and stage 2 (merge_)
  logic                loop_busy;
  logic [1:0]          loop_slot;
  logic [2:0]          loop_level;
  logic                loop_wide;
  logic                loop_search;
  logic [15:0]         loop_diag;
  logic [17:0]         loop_diag3;
  logic [16:0]         loop_minus1;
  logic [18:0]         loop_minus3;
  logic [3:0][18:0]    loop_bound;
  logic [15:0]         loop_estimate;
  logic [5:0][15:0]    loop_coef;
  logic [5:0][17:0]    loop_coef3;
  logic [5:0]          loop_negate;
  logic [15:0]         loop_dcoef;
  logic [17:0]         loop_dcoef3;
  logic [K-1:0][21:0]  loop_target;
  logic [K-1:0][14:0]  loop_metric;
  logic [K-1:0]        loop_live;
  logic [K-1:0][15:0]  loop_history;

  logic                enum_busy;
  logic [1:0]          enum_slot;
  logic [2:0]          enum_level;
  logic                enum_search;
  logic [15:0]         enum_dcoef;
  logic [17:0]         enum_dcoef3;
  logic [C-1:0][14:0]  enum_metric;
  logic [C-1:0][1:0]   enum_rank;
  logic [C-1:0]        enum_live;
  logic [K-1:0][21:0]  enum_sum;
  logic [K-1:0][21:0]  enum_carry;
  logic [K-1:0][15:0]  enum_history;

  logic                merge_busy;
  logic [1:0]          merge_slot;
  logic [2:0]          merge_level;
  logic                merge_search;
  logic [C-1:0][4:0]   merge_count;
  logic [C-1:0]        merge_live;
  logic [C-1:0]        merge_first;
  logic [C-1:0][14:0]  merge_metric;
  logic [C-1:0][21:0]  merge_target;
  logic [K-1:0][15:0]  merge_history;
  logic                merge_continue;
  logic                merge_wide;
  logic [15:0]         merge_next_diag;
  logic                merge_next_search;
  logic [5:0][15:0]    merge_next_coef;
  logic [5:0]          merge_next_negate;
  logic [15:0]         merge_next_dcoef;

  // stage 1: children of every parent, next targets in carry-save form
  logic [C-1:0][14:0]  child_metric;
  logic [C-1:0][1:0]   child_rank;
  logic [C-1:0]        child_live;
  logic [K-1:0][21:0]  partial_sum;
  logic [K-1:0][21:0]  partial_carry;

  for (genvar p = 0; p < K; p++) begin : g_parent
    mdet_tree_enum u_enum (
      .target        (loop_target[p]),
      .parent_metric (loop_metric[p]),
      .parent_live   (loop_live[p]),
      .diag          (loop_diag),
      .diag3         (loop_diag3),
      .minus1        (loop_minus1),
      .minus3        (loop_minus3),
      .bound         (loop_bound),
      .wide          (loop_wide),
      .child_metric  (child_metric[4 * p +: 4]),
      .child_rank    (child_rank[4 * p +: 4]),
      .child_live    (child_live[4 * p +: 4])
    );

    mdet_tree_partial u_partial (
      .history       (loop_history[p]),
      .estimate      (loop_estimate),
      .wide          (loop_wide),
      .coef          (loop_coef),
      .coef3         (loop_coef3),
      .negate        (loop_negate),
      .partial_sum   (partial_sum[p]),
      .partial_carry (partial_carry[p])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enum_busy <= 1'b0;
    end else begin
      enum_busy <= loop_busy;
    end
  end

  // The stage 1 and stage 2 registers load every cycle. loop_ registers hold
  // while no context passes stage 3, so these settle two cycles later, well
  // before idle can rise.
  always_ff @(posedge clk) begin
    enum_slot <= loop_slot;
    enum_level <= loop_level;
    enum_search <= loop_search;
    enum_dcoef <= loop_dcoef;
    enum_dcoef3 <= loop_dcoef3;
    enum_metric <= child_metric;
    enum_rank <= child_rank;
    enum_live <= child_live;
    enum_sum <= partial_sum;
    enum_carry <= partial_carry;
    enum_history <= loop_history;
  end

  // stage 2: merge counts, next targets
  logic [C-1:0][4:0]  count;
  logic [C-1:0]       first;
  logic [C-1:0][21:0] target;

  mdet_tree_merge #(
    .K (K)
  ) u_merge (
    .metric (enum_metric),
    .rank   (enum_rank),
    .live   (enum_live),
    .count  (count)
  );

  always_comb begin
    for (int c = 0; c < C; c++) begin
      first[c] = enum_rank[c] == 2'd0;
    end
  end

  // next target of every child: the parent's carry-save pair and, on a Q
  // level, r_Q s of the child's own symbol, so that stage 3 only selects
  always_comb begin
    for (int c = 0; c < C; c++) begin
      logic        negative;
      logic        big;
      logic [21:0] magnitude;
      negative = c % 4 < 2;
      big = c % 4 == 0 || c % 4 == 3;
      magnitude = big ? {{4{enum_dcoef3[17]}}, enum_dcoef3} : {{6{enum_dcoef[15]}}, enum_dcoef};
      target[c] = enum_sum[c / 4] + enum_carry[c / 4] + (magnitude ^ {22{negative}}) + {21'd0, negative};
    end
  end

  // constants of the context's next pass, read from its slot in this stage
  // The slot select fans out to every bit of the four triangles, so each
  // quarter of the triangle has its own one-hot copy of it, registered beside
  // enum_slot. The level of the next pass has its own register for the same
  // reason.
  logic [3:0][3:0]  prep_pick;
  logic [2:0]       prep_level;
  logic [255:0]     prep_triangle;
  logic [15:0]      next_diag;
  logic             next_search;
  logic [5:0][15:0] next_coef;
  logic [5:0]       next_negate;
  logic [15:0]      next_dcoef;

  (* keep *)
  always_ff @(posedge clk) begin
    prep_level <= loop_level + 3'd1;
  end

  for (genvar q = 0; q < 4; q++) begin : g_prep_pick
    logic [3:0][63:0] picked;

    (* keep *)
    always_ff @(posedge clk) begin
      prep_pick[q] <= 4'd1 << loop_slot;
    end

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      assign picked[slot] = slot_triangle[slot][64 * q +: 64] & {64{prep_pick[q][slot]}};
    end

    assign prep_triangle[64 * q +: 64] = picked[0] | picked[1] | picked[2] | picked[3];
  end

  mdet_tree_prep u_prep (
    .triangle (prep_triangle),
    .split    (slot_split[enum_slot]),
    .level    (prep_level),
    .diag     (next_diag),
    .search   (next_search),
    .coef     (next_coef),
    .negate   (next_negate),
    .dcoef    (next_dcoef)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_busy <= 1'b0;
      merge_continue <= 1'b0;
    end else begin
      merge_busy <= enum_busy;
      merge_continue <= enum_busy & (enum_level != 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    merge_slot <= enum_slot;
    merge_level <= enum_level;
    merge_search <= enum_search;
    merge_count <= count;
    merge_live <= enum_live;
    merge_first <= first;
    merge_metric <= enum_metric;
    merge_target <= target;
    merge_history <= enum_history;
    merge_wide <= slot_wide[enum_slot];
    merge_next_diag <= next_diag;
    merge_next_search <= next_search;
    merge_next_coef <= next_coef;
    merge_next_negate <= next_negate;
    merge_next_dcoef <= next_dcoef;
  end

  // stage 3: reselection, constants of the next pass, entry and exit
  logic [K-1:0]       slot_live;
  logic [K-1:0][14:0] slot_metric;
  logic [K-1:0][15:0] slot_history;
  logic [K-1:0][21:0] slot_target;

  mdet_tree_select #(
    .K (K)
  ) u_select (
    .count        (merge_count),
    .live         (merge_live),
    .first        (merge_first),
    .metric       (merge_metric),
    .target       (merge_target),
    .history      (merge_history),
    .search       (merge_search),
    .level        (merge_level),
    .slot_live    (slot_live),
    .slot_metric  (slot_metric),
    .slot_history (slot_history),
    .slot_target  (slot_target)
  );

  // Stage 3 continues a context from merge_continue, which is registered a
  // cycle early. When no context continues, the loop register loads the root
  // of the waiting vector whether or not its bottom layer is there yet, and
  // only loop_busy depends on the arrival. This keeps yt_valid off the wide
  // enables and selects.
  logic proceed;
  logic finish;
  logic load;

  assign proceed = merge_continue;
  assign finish = merge_busy & (merge_level == 3'd7);
  assign enter = ready & ~proceed;
  assign load = proceed | entry_waiting;

  // root of the waiting vector, bottom layer from the port if it is not stored
  logic [31:0]        entry_estimate;
  logic               entry_wide;
  logic [2:0]         entry_split;
  logic [15:0]        entry_diag;
  logic [15:0]        entry_diag_q;
  logic [K-1:0][21:0] root_target;
  logic [K-1:0]       root_live;
  logic [21:0]        root_scaled;

  assign entry_estimate = slot_bottom[enter_pointer] ? slot_estimate[enter_pointer][3] : {yt_im, yt_re};
  assign entry_wide = slot_wide[enter_pointer];
  assign entry_split = slot_split[enter_pointer];
  assign entry_diag = slot_triangle[enter_pointer][63:48];

  // r_kk of the root is registered a cycle ahead, so the slot select stays
  // off the adders of its constants. A tree_start into the waiting slot goes
  // straight in. The copy is a cycle late only after enter_pointer moves, and
  // the next vector cannot be ready then: a vector waits at most 2 cycles for
  // the loop, and layer 3 of the next one comes at least 5 cycles later.
  always_ff @(posedge clk) begin
    if (tree_start && start_pointer == enter_pointer) begin
      entry_diag_q <= tree_entry[63:48];
    end else begin
      entry_diag_q <= entry_diag;
    end
  end

  assign root_scaled = entry_wide ? {{3{entry_estimate[15]}}, entry_estimate[15:0], 3'd0}
                                  : {{4{entry_estimate[15]}}, entry_estimate[15:0], 2'd0};
  assign root_target = {{(K - 1) * 22{1'b0}}, root_scaled};
  assign root_live = {{(K - 1){1'b0}}, entry_split != 3'd0};

  // estimate of the next target: level merge_level + 2 of the context
  logic [2:0]  next_level;
  logic [31:0] next_word;
  logic [15:0] next_estimate;

  assign next_level = merge_level + 3'd2;
  assign next_word = slot_estimate[merge_slot][~next_level[2:1]];

  always_comb begin
    if (!proceed) begin
      next_estimate = entry_estimate[31:16];
    end else if (merge_level == 3'd6) begin
      next_estimate = 16'd0;
    end else begin
      next_estimate = next_word[16 * next_level[0] +: 16];
    end
  end

  // triples of the constants, formed before the continue select
  logic [17:0]      merge_diag3;
  logic [17:0]      entry_diag3;
  logic [5:0][17:0] merge_coef3;
  logic [17:0]      merge_dcoef3_next;

  assign merge_diag3 = diag_triple(merge_next_diag);
  assign entry_diag3 = diag_triple(entry_diag_q);
  for (genvar t = 0; t < 6; t++) begin : g_coef3
    assign merge_coef3[t] = weight_triple(merge_next_coef[t]);
  end
  assign merge_dcoef3_next = weight_triple(merge_next_dcoef);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_busy <= 1'b0;
    end else begin
      loop_busy <= proceed | enter;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      loop_estimate <= next_estimate;
      if (proceed) begin
        loop_slot <= merge_slot;
        loop_level <= merge_level + 3'd1;
        loop_wide <= merge_wide;
        loop_search <= merge_next_search;
        loop_diag <= merge_next_diag;
        loop_diag3 <= merge_diag3;
        loop_minus1 <= diag_minus(merge_next_diag);
        loop_minus3 <= diag_minus3(merge_next_diag);
        loop_bound <= diag_bound(merge_next_diag);
        loop_coef <= merge_next_coef;
        loop_coef3 <= merge_coef3;
        loop_negate <= merge_next_negate;
        loop_dcoef <= merge_next_dcoef;
        loop_dcoef3 <= merge_dcoef3_next;
        loop_target <= slot_target;
        loop_metric <= slot_metric;
        loop_live <= slot_live;
        loop_history <= slot_history;
      end else begin
        loop_slot <= enter_pointer;
        loop_level <= 3'd0;
        loop_wide <= entry_wide;
        loop_search <= entry_split != 3'd0;
        loop_diag <= entry_diag_q;
        loop_diag3 <= entry_diag3;
        loop_minus1 <= diag_minus(entry_diag_q);
        loop_minus3 <= diag_minus3(entry_diag_q);
        loop_bound <= diag_bound(entry_diag_q);
        loop_coef <= '0;
        loop_coef3 <= '0;
        loop_negate <= '0;
        loop_dcoef <= '0;
        loop_dcoef3 <= '0;
        loop_target <= root_target;
        loop_metric <= '0;
        loop_live <= root_live;
        loop_history <= '0;
      end
    end
  end
  // survivors out, dead ones as zero
  logic [K*24-1:0] final_symbol;

  always_comb begin
    for (int i = 0; i < K; i++) begin
      for (int n = 0; n < 8; n++) begin
        logic [15:0] word;
        logic [1:0]  code;
        word = slot_history[i];
        code = word[2 * n +: 2];
        final_symbol[24 * i + 3 * n +: 3] = slot_live[i] ? {code[1], code[1] ^ code[0], 1'b1} : 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      srv_valid <= 1'b0;
    end else begin
      srv_valid <= finish;
    end
  end

  // The estimate and parameters leave through a one-hot copy of the slot
  // select, registered beside merge_slot, so that merge_slot does not drive
  // the 173 bits of the output register as well.
  logic [3:0]        exit_pick;
  logic [172:0]      exit_word;
  logic [3:0][172:0] exit_picked;

  (* keep *)
  always_ff @(posedge clk) begin
    exit_pick <= 4'd1 << enum_slot;
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_exit
    assign exit_picked[slot] = {slot_params[slot], slot_estimate[slot]} & {173{exit_pick[slot]}};
  end

  assign exit_word = exit_picked[0] | exit_picked[1] | exit_picked[2] | exit_picked[3];

  always_ff @(posedge clk) begin
    if (finish) begin
      for (int i = 0; i < K; i++) begin
        srv_metric[16 * i +: 16] <= {1'b0, slot_metric[i]};
      end
      srv_symbol <= final_symbol;
      srv_live <= slot_live;
      srv_estimate <= exit_word[127:0];
      srv_params <= exit_word[172:128];
    end
  end

  assign idle = ~|slot_waiting & ~loop_busy & ~enum_busy & ~merge_busy & ~srv_valid;

endmodule
