// Preprocessor: turns each channel estimate into a matrix entry (sorted MMSE
// QR, split, tree fields or linear filter). It is one engine with four row
// lanes, one square root and two dividers, run by a fixed program of one
// period: a block starts at cycle 0 of a period and runs for less than two,
// so two blocks share the engine, the old one at phase g + PERIOD and the
// young one at phase g. Each block keeps its state in one of two slots, and
// lane l is the only writer of its upper row l and sorted lower row l.
module mdet_preproc (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          chan_valid,
  input  logic [127:0]  chan_data,
  output logic          chan_ready,

  input  logic          ring_full,

  input  logic [15:0]   tau1,
  input  logic [15:0]   tau2,
  input  logic [15:0]   tau3,
  input  logic          full_tree,

  output logic          ent_valid,
  output logic [1023:0] ent_data,
  input  logic          ent_ready,

  output logic          idle
);

  localparam logic [3:0] OP_NORM = 4'd1;
  localparam logic [3:0] OP_QU = 4'd2;
  localparam logic [3:0] OP_QL = 4'd3;
  localparam logic [3:0] OP_RU = 4'd4;
  localparam logic [3:0] OP_RL = 4'd5;
  localparam logic [3:0] OP_UU = 4'd6;
  localparam logic [3:0] OP_UL = 4'd7;
  localparam logic [3:0] OP_DOWN = 4'd8;
  localparam logic [3:0] OP_TAU = 4'd9;
  localparam logic [3:0] OP_MU = 4'd10;
  localparam logic [3:0] OP_T = 4'd11;
  localparam logic [3:0] OP_G1 = 4'd12;
  localparam logic [3:0] OP_G2R = 4'd13;
  localparam logic [3:0] OP_G2I = 4'd14;
  localparam logic [3:0] OP_WT = 4'd15;

  localparam logic [1:0] CSUM_NORM = 2'd1;
  localparam logic [1:0] CSUM_R = 2'd2;
  localparam logic [1:0] CSUM_DOWN = 2'd3;

  localparam logic [2:0] UNIT_INV = 3'd3;
  localparam logic [2:0] UNIT_INVRHO = 3'd4;
  localparam logic [2:0] UNIT_SCALE = 3'd5;
  localparam logic [2:0] UNIT_LAMBDA = 3'd6;

  localparam logic [1:0] MODE_PLAIN = 2'd0;
  localparam logic [1:0] MODE_CONJ = 2'd1;
  localparam logic [1:0] MODE_WIDE = 2'd2;
  localparam logic [1:0] MODE_ROUND = 2'd3;

  function automatic logic signed [15:0] sat16(input logic signed [45:0] value);
    if (value > 46'sd32767) begin
      sat16 = 16'sh7fff;
    end else if (value < -46'sd32768) begin
      sat16 = -16'sh8000;
    end else begin
      sat16 = 16'(value);
    end
  endfunction

  function automatic logic signed [15:0] sat12(input logic signed [45:0] value);
    if (value > 46'sd2047) begin
      sat12 = 16'sd2047;
    end else if (value < -46'sd2048) begin
      sat12 = -16'sd2048;
    end else begin
      sat12 = 16'(value);
    end
  endfunction

  // pin register
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         header_arriving;
  logic         estimate_full;
  logic [1:0]   beat_count;
  logic         take;

  // Ready falls in the cycle the header sits in the pin register, so a beat
  // never waits there and the pins see one gate before their flops.
  assign header_arriving = beat_valid && beat_count == 2'd3;
  assign chan_ready = !estimate_full && !header_arriving && !ring_full && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= chan_valid && chan_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (chan_valid) begin
      beat_data <= chan_data;
    end
  end

  // one-estimate input register
  logic [383:0] estimate_h;
  logic [15:0]  estimate_nu;
  logic [1:0]   estimate_mod;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 2'd0;
      estimate_full <= 1'b0;
    end else begin
      if (beat_valid) begin
        beat_count <= beat_count + 2'd1;
      end
      estimate_full <= (estimate_full && !take) || header_arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      case (beat_count)
        2'd0: estimate_h[127:0] <= beat_data;
        2'd1: estimate_h[255:128] <= beat_data;
        2'd2: estimate_h[383:256] <= beat_data;
        default: begin
          estimate_nu <= beat_data[15:0];
          estimate_mod <= beat_data[17:16];
        end
      endcase
    end
  end

  // period and block control
  logic [6:0]  cycle;
  logic [6:0]  cycle_next;
  logic [6:0]  last_cycle;
  logic        young_valid;
  logic        young_slot;
  logic        old_valid;
  logic        old_slot;
  logic        alloc_slot;
  logic        out_slot;
  logic [1:0]  done;
  logic [1:0]  finish;
  logic        empty;

  assign empty = !young_valid && !old_valid;
  assign take = estimate_full && cycle == 7'd0 && !done[alloc_slot] && !(old_valid && old_slot == alloc_slot);

  always_comb begin
    if (take) begin
      cycle_next = 7'd1;
    end else if (empty || cycle == last_cycle) begin
      cycle_next = 7'd0;
    end else begin
      cycle_next = cycle + 7'd1;
    end
  end

  // next state of the block flags, also used to decode the next cycle's
  // operations one cycle ahead
  logic young_valid_next;
  logic young_slot_next;
  logic old_valid_next;
  logic old_slot_next;

  always_comb begin
    young_valid_next = young_valid;
    young_slot_next = young_slot;
    old_valid_next = old_valid;
    old_slot_next = old_slot;
    if (take) begin
      young_valid_next = 1'b1;
      young_slot_next = alloc_slot;
    end else if (cycle == last_cycle) begin
      young_valid_next = 1'b0;
    end
    if (cycle == last_cycle && !take) begin
      old_valid_next = young_valid;
      old_slot_next = young_slot;
    end else if (old_valid && finish[old_slot]) begin
      old_valid_next = 1'b0;
    end
    if (!rst_n) begin
      young_valid_next = 1'b0;
      old_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 7'd0;
      young_slot <= 1'b0;
      old_slot <= 1'b0;
      alloc_slot <= 1'b0;
    end else begin
      cycle <= cycle_next;
      young_slot <= young_slot_next;
      old_slot <= old_slot_next;
      if (take) begin
        alloc_slot <= !alloc_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    young_valid <= young_valid_next;
    old_valid <= old_valid_next;
  end

  // program
  logic [3:0][12:0] rom_lane;
  logic [3:0][3:0]  rom_tree;
  logic [10:0]      rom_csum;
  logic [1:0][6:0]  rom_unit;
  logic [1:0][6:0]  rom_cap_div;
  logic [4:0]       rom_sqrt;
  logic [4:0]       rom_cap_sqrt;
  logic [3:0]       rom_pivot;
  logic [5:0]       rom_rbus;
  logic [5:0]       rom_lbus;
  logic [3:0]       rom_end;

  mdet_preproc_program u_program (
    .cycle           (cycle_next),
    .last_cycle      (last_cycle),
    .lane_word       (rom_lane),
    .tree_word       (rom_tree),
    .csum_word       (rom_csum),
    .unit_word       (rom_unit),
    .cap_div_word    (rom_cap_div),
    .sqrt_start_word (rom_sqrt),
    .cap_sqrt_word   (rom_cap_sqrt),
    .pivot_word      (rom_pivot),
    .rbus_word       (rom_rbus),
    .lbus_word       (rom_lbus),
    .end_word        (rom_end)
  );

  logic [10:0]      prog_csum;
  logic [1:0][6:0]  prog_unit;
  logic [1:0][6:0]  prog_cap_div;
  logic [4:0]       prog_sqrt;
  logic [4:0]       prog_cap_sqrt;
  logic [3:0]       prog_pivot;
  logic [5:0]       prog_lbus;
  logic [3:0]       prog_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prog_csum <= '0;
      prog_unit <= '0;
      prog_cap_div <= '0;
      prog_sqrt <= '0;
      prog_cap_sqrt <= '0;
      prog_pivot <= '0;
      prog_lbus <= '0;
      prog_end <= '0;
    end else begin
      prog_csum <= rom_csum;
      prog_unit <= rom_unit;
      prog_cap_div <= rom_cap_div;
      prog_sqrt <= rom_sqrt;
      prog_cap_sqrt <= rom_cap_sqrt;
      prog_pivot <= rom_pivot;
      prog_lbus <= rom_lbus;
      prog_end <= rom_end;
    end
  end

  // A command names the old or the young block, and runs only if that block
  // is in flight.
  function automatic logic block_slot(input logic old);
    block_slot = old ? old_slot : young_slot;
  endfunction

  function automatic logic block_valid(input logic old);
    block_valid = old ? old_valid : young_valid;
  endfunction

  // block state, two slots
  // A column norm stays below 2^30, so it is kept in 30 bits. At the norms
  // each part of an upper entry is 4 h with h of 12 bits, so the four rows
  // give at most 8 (2^13)^2 = 2^29, rho^2 adds less than 2^24, and the
  // downdates only lower the norm.
  logic [1:0][3:0][29:0]      norm;
  logic [1:0][1:0][3:0][31:0] r_row;
  // Row 2 of R holds r_23 alone, and pcol[3] is fixed from pivot 2 on, so
  // it takes one register per slot.
  logic [1:0][31:0]           r_last;
  logic [1:0][3:0][15:0]      rdiag;
  logic [1:0][3:0][1:0]       pcol;
  logic [15:0]                nu;
  logic [1:0][1:0]            modulation;
  logic [1:0][2:0]            split;
  logic [1:0][11:0]           rho;
  logic [23:0]                rho_square;
  logic [19:0]                inv;
  logic [1:0][19:0]           inv_rho;
  logic [3:0][12:0]           mu;
  logic [3:0][19:0]           scale;
  logic [1:0][3:0][7:0]       lambda;
  logic [1:0][3:0][3:0]       col_hot;
  logic                       split_run;
  logic                       split_slot;
  logic [2:0]                 split_code;
  logic [3:1]                 at_least;

  // one-hot physical column of each sorted column
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 4; k++) begin
        col_hot[b][k] = 4'b0001 << pcol[b][k];
      end
    end
  end

  // buses
  logic [31:0] rbus;
  logic [31:0] lbus;

  // lanes
  logic [3:0]               issue;
  logic [3:0][3:0]          issue_op;
  logic [3:0][1:0]          issue_a;
  logic [3:0][1:0]          issue_c;
  logic [3:0][1:0]          issue_col;
  logic [3:0][1:0]          lane_mode;
  logic [3:0][23:0]         lane_x_re;
  logic [3:0][15:0]         lane_x_im;
  logic [3:0][20:0]         lane_y_re;
  logic [3:0][15:0]         lane_y_im;
  logic [3:0]               lane_subtract;
  logic [3:0][31:0]         lane_base;
  logic [3:0]               lane_sum_first;
  logic [3:0]               lane_sum_next;
  logic [3:0]               lane_second_first;
  logic [3:0]               lane_second_next;
  logic [3:0]               lane_p_valid;
  logic [3:0][45:0]         lane_p_re;
  logic [3:0][36:0]         lane_p_im;
  logic [3:0][47:0]         gval;

  // writeback pipeline of each lane: issue, +1 (base), +2, +3 (write)
  logic [3:0][2:0][3:0]     stage_op;
  logic [3:0][2:0]          stage_slot;
  logic [3:0][2:0][1:0]     stage_a;
  logic [3:0][2:0][1:0]     stage_col;

  // row reads: x at the issue; y at the issue for the second factor, the
  // base of an update (registered for the lane), or the L bus of lane s
  logic [3:0]               x_slot;
  logic [3:0]               x_lower;
  logic [3:0][3:0]          x_col;
  logic [3:0][31:0]         x_data;
  logic [3:0]               y_slot;
  logic [3:0]               y_lower;
  logic [3:0][3:0]          y_col;
  logic [3:0][31:0]         y_data;
  logic [3:0][31:0]         base_held;

  assign lbus = y_data[prog_lbus[3:2]];

  // The operations of the next cycle are decoded from the program word of the
  // next cycle and the next block flags, and their slot and one-hot column
  // selects are registered, so the issue cycle starts at the row read. The
  // column map is the one of this cycle: a block issues nothing in the cycle
  // after its own pivot.
  function automatic logic block_slot_next(input logic old);
    block_slot_next = old ? old_slot_next : young_slot_next;
  endfunction

  function automatic logic block_valid_next(input logic old);
    block_valid_next = old ? old_valid_next : young_valid_next;
  endfunction

  logic [1:0][2:0] split_next;
  logic            lbus_slot_next;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      split_next[b] = split_run && split_slot == 1'(b) ? split_code : split[b];
    end
  end

  assign lbus_slot_next = block_slot_next(rom_lbus[4]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        issue[l] <= (rom_tree[l][3] && block_valid_next(rom_tree[l][2]) && split_next[block_slot_next(rom_tree[l][2])] != 3'd0)
                    || (rom_lane[l][12] && block_valid_next(rom_lane[l][11])
                        && (!rom_lane[l][0] || split_next[block_slot_next(rom_lane[l][11])] == 3'd0));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      logic       tree_next;
      logic [3:0] op;
      logic       slot;
      logic [1:0] a;
      logic [1:0] b;
      logic [1:0] c;
      tree_next = rom_tree[l][3] && block_valid_next(rom_tree[l][2]) && split_next[block_slot_next(rom_tree[l][2])] != 3'd0;
      if (tree_next) begin
        op = OP_WT;
        slot = block_slot_next(rom_tree[l][2]);
        a = rom_tree[l][1:0];
        b = 2'd0;
        c = 2'd0;
      end else begin
        op = rom_lane[l][10:7];
        slot = block_slot_next(rom_lane[l][11]);
        a = rom_lane[l][6:5];
        b = rom_lane[l][4:3];
        c = rom_lane[l][2:1];
      end
      issue_op[l] <= op;
      issue_a[l] <= a;
      issue_c[l] <= c;

      x_slot[l] <= slot;
      x_col[l] <= op == OP_NORM ? 4'b0001 << a : col_hot[slot][a];
      case (op)
        OP_QL, OP_RL, OP_UL, OP_MU, OP_G1: x_lower[l] <= 1'b1;
        default: x_lower[l] <= 1'b0;
      endcase
      if (rom_lbus[5] && rom_lbus[3:2] == 2'(l)) begin
        y_slot[l] <= lbus_slot_next;
        y_lower[l] <= 1'b1;
        y_col[l] <= col_hot[lbus_slot_next][rom_lbus[1:0]];
      end else begin
        y_slot[l] <= slot;
        y_lower[l] <= op == OP_RL || op == OP_UL;
        y_col[l] <= col_hot[slot][b];
      end

      // written column
      case (op)
        OP_UU, OP_UL, OP_DOWN: issue_col[l] <= pcol[slot][b];
        OP_WT: issue_col[l] <= a;
        OP_T: issue_col[l] <= pcol[slot][c];
        OP_NORM: issue_col[l] <= a;
        default: issue_col[l] <= pcol[slot][a];
      endcase
    end
  end

  // R bus, its selects registered the same way
  logic       rbus_slot;
  logic       rbus_row;
  logic       rbus_last;
  logic [3:0] rbus_col;

  always_ff @(posedge clk) begin
    rbus_slot <= block_slot_next(rom_rbus[4]);
    rbus_row <= rom_rbus[2];
    rbus_last <= rom_rbus[3];
    rbus_col <= rom_rbus[3] ? 4'd0 : col_hot[block_slot_next(rom_rbus[4])][rom_rbus[1:0]];
  end

  always_comb begin
    rbus = {32{rbus_last}} & r_last[rbus_slot];
    for (int c = 0; c < 4; c++) begin
      rbus = rbus | ({32{rbus_col[c]}} & r_row[rbus_slot][rbus_row][c]);
    end
  end

  // operands
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic        slot;
      logic [31:0] x_upper;
      logic [31:0] x_lower_data;
      logic [31:0] y_upper;
      logic [31:0] y_lower_data;

      slot = x_slot[l];
      x_upper = x_data[l];
      x_lower_data = x_data[l];
      y_upper = y_data[l];
      y_lower_data = y_data[l];

      lane_mode[l] = MODE_PLAIN;
      lane_x_re[l] = 24'($signed(x_upper[15:0]));
      lane_x_im[l] = x_upper[31:16];
      lane_y_re[l] = 21'(inv);
      lane_y_im[l] = 16'd0;
      lane_subtract[l] = 1'b0;
      lane_sum_first[l] = 1'b0;
      lane_sum_next[l] = 1'b0;
      lane_second_first[l] = 1'b0;
      lane_second_next[l] = 1'b0;
      case (issue_op[l])
        OP_NORM: begin
          lane_mode[l] = MODE_CONJ;
          lane_y_re[l] = 21'($signed(x_upper[15:0]));
          lane_y_im[l] = x_upper[31:16];
        end
        OP_QL: begin
          if (issue_c[l] == issue_a[l]) begin
            lane_x_re[l] = {12'd0, rho[slot]};
            lane_x_im[l] = 16'd0;
          end else begin
            lane_x_re[l] = 24'($signed(x_lower_data[15:0]));
            lane_x_im[l] = x_lower_data[31:16];
          end
        end
        OP_RU: begin
          lane_mode[l] = MODE_CONJ;
          lane_y_re[l] = 21'($signed(y_upper[15:0]));
          lane_y_im[l] = y_upper[31:16];
          lane_sum_first[l] = 1'b1;
        end
        OP_RL: begin
          lane_mode[l] = MODE_CONJ;
          lane_x_re[l] = 24'($signed(x_lower_data[15:0]));
          lane_x_im[l] = x_lower_data[31:16];
          lane_y_re[l] = 21'($signed(y_lower_data[15:0]));
          lane_y_im[l] = y_lower_data[31:16];
          lane_sum_next[l] = 1'b1;
        end
        OP_UU: begin
          lane_y_re[l] = 21'($signed(rbus[15:0]));
          lane_y_im[l] = rbus[31:16];
          lane_subtract[l] = 1'b1;
        end
        OP_UL: begin
          lane_x_re[l] = 24'($signed(x_lower_data[15:0]));
          lane_x_im[l] = x_lower_data[31:16];
          lane_y_re[l] = 21'($signed(rbus[15:0]));
          lane_y_im[l] = rbus[31:16];
          lane_subtract[l] = 1'b1;
        end
        OP_DOWN: begin
          lane_mode[l] = MODE_CONJ;
          lane_x_re[l] = 24'($signed(rbus[15:0]));
          lane_x_im[l] = rbus[31:16];
          lane_y_re[l] = 21'($signed(rbus[15:0]));
          lane_y_im[l] = rbus[31:16];
          lane_subtract[l] = 1'b1;
        end
        OP_TAU: begin
          lane_mode[l] = MODE_WIDE;
          lane_x_re[l] = {8'd0, rdiag[slot][3]};
          lane_x_im[l] = 16'd0;
          case (issue_c[l])
            2'd1: lane_y_re[l] = {5'd0, tau1};
            2'd2: lane_y_re[l] = {5'd0, tau2};
            default: lane_y_re[l] = {5'd0, tau3};
          endcase
        end
        OP_MU: begin
          lane_mode[l] = MODE_CONJ;
          lane_x_re[l] = 24'($signed(x_lower_data[15:0]));
          lane_x_im[l] = x_lower_data[31:16];
          lane_y_re[l] = 21'($signed(x_lower_data[15:0]));
          lane_y_im[l] = x_lower_data[31:16];
          lane_second_first[l] = issue_a[l] == issue_c[l];
          lane_second_next[l] = issue_a[l] != issue_c[l];
        end
        OP_T: begin
          lane_mode[l] = MODE_CONJ;
          lane_y_re[l] = 21'($signed(lbus[15:0]));
          lane_y_im[l] = lbus[31:16];
          lane_sum_first[l] = issue_a[l] == issue_c[l];
          lane_sum_next[l] = issue_a[l] != issue_c[l];
        end
        OP_G1: begin
          lane_x_re[l] = 24'($signed(x_lower_data[15:0]));
          lane_x_im[l] = x_lower_data[31:16];
          lane_y_re[l] = {1'b0, inv_rho[slot]};
        end
        OP_G2R: begin
          lane_mode[l] = MODE_ROUND;
          lane_x_re[l] = gval[l][23:0];
          lane_x_im[l] = 16'd0;
          lane_y_re[l] = {1'b0, scale[issue_a[l]]};
        end
        OP_G2I: begin
          lane_mode[l] = MODE_ROUND;
          lane_x_re[l] = gval[l][47:24];
          lane_x_im[l] = 16'd0;
          lane_y_re[l] = {1'b0, scale[issue_a[l]]};
        end
        OP_WT: begin
          // the imaginary part enters inverted: -rnd(v, 2) is rnd(~v, 2)
          lane_x_im[l] = ~x_upper[31:16];
          lane_y_re[l] = 21'd1024;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      base_held[l] <= y_data[l];
      stage_op[l][0] <= issue_op[l];
      stage_slot[l][0] <= x_slot[l];
      stage_a[l][0] <= issue_a[l];
      stage_col[l][0] <= issue_col[l];
      for (int s = 1; s < 3; s++) begin
        stage_op[l][s] <= stage_op[l][s - 1];
        stage_slot[l][s] <= stage_slot[l][s - 1];
        stage_a[l][s] <= stage_a[l][s - 1];
        stage_col[l][s] <= stage_col[l][s - 1];
      end
    end
  end

  // base of a subtraction, one cycle after the issue: the norm for the one
  // downdate of the cycle, else the entry read at the issue
  logic        down_slot;
  logic [1:0]  down_col;
  logic [31:0] down_base;

  always_comb begin
    down_slot = stage_slot[0][0];
    down_col = stage_col[0][0];
    for (int l = 1; l < 4; l++) begin
      if (stage_op[l][0] == OP_DOWN) begin
        down_slot = stage_slot[l][0];
        down_col = stage_col[l][0];
      end
    end
    down_base = {2'b00, norm[down_slot][down_col]};
    for (int l = 0; l < 4; l++) begin
      lane_base[l] = stage_op[l][0] == OP_DOWN ? down_base : base_held[l];
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane
    mdet_preproc_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .issue        (issue[l]),
      .mode         (lane_mode[l]),
      .x_re         (lane_x_re[l]),
      .x_im         (lane_x_im[l]),
      .y_re         (lane_y_re[l]),
      .y_im         (lane_y_im[l]),
      .subtract     (lane_subtract[l]),
      .base         (lane_base[l]),
      .sum_first    (lane_sum_first[l]),
      .sum_next     (lane_sum_next[l]),
      .second_first (lane_second_first[l]),
      .second_next  (lane_second_next[l]),
      .p_valid      (lane_p_valid[l]),
      .p_re         (lane_p_re[l]),
      .p_im         (lane_p_im[l])
    );
  end

  // lane writeback values
  logic [3:0][31:0] wb_round;
  logic [3:0][31:0] wb_update;
  logic [3:0][15:0] wb_filter;
  logic [3:0][31:0] wb_weight;
  logic [3:0][12:0] wb_mu;
  logic [3:0]       wb_write;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic signed [45:0] shifted;
      logic [12:0]        bias_sum;
      // Every result but the wide ones is below 2^36 and formed modulo 2^37.
      // The update takes the complement of the lane result, and saturation
      // commutes with the complement, so it is the complement of the rounding.
      wb_round[l] = {sat16(46'($signed(lane_p_im[l]) >>> 12)), sat16(46'($signed(lane_p_re[l][36:0]) >>> 12))};
      wb_update[l] = ~wb_round[l];
      wb_filter[l] = sat12($signed(lane_p_re[l]) >>> 16);
      wb_weight[l] = {sat12(46'($signed(wb_round[l][31:16]))), sat12(46'($signed(wb_round[l][15:0])))};
      shifted = 46'($signed(lane_p_re[l][36:0]) >>> 12);
      // mu = min(4096, max(1, 4096 - rnd(sum, 12)))
      if (shifted >= 46'sd4096) begin
        bias_sum = 13'd4095;
      end else if (shifted <= 46'sd0) begin
        bias_sum = 13'd0;
      end else begin
        bias_sum = 13'(shifted);
      end
      wb_mu[l] = 13'd4096 - bias_sum;
      if (shifted >= 46'sd4096) begin
        wb_mu[l] = 13'd1;
      end
      wb_write[l] = lane_p_valid[l];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (wb_write[l] && stage_op[l][2] == OP_G1) begin
        gval[l] <= {24'($signed(lane_p_im[l]) >>> 12), 24'($signed(lane_p_re[l][36:0]) >>> 12)};
      end
    end
  end

  // row writes, one per lane and cycle
  logic [3:0]       row_write;
  logic [3:0]       row_lower;
  logic [3:0][1:0]  row_part;
  logic [3:0][31:0] row_data;
  logic [3:0][3:0][31:0] load_upper;
  logic [3:0][3:0][31:0] out_lower;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      row_lower[l] = 1'b1;
      row_part[l] = 2'b11;
      row_data[l] = wb_round[l];
      case (stage_op[l][2])
        OP_QU: begin
          row_lower[l] = 1'b0;
          row_write[l] = 1'b1;
        end
        OP_UU: begin
          row_lower[l] = 1'b0;
          row_write[l] = 1'b1;
          row_data[l] = wb_update[l];
        end
        OP_QL: row_write[l] = 1'b1;
        OP_UL: begin
          row_write[l] = 1'b1;
          row_data[l] = wb_update[l];
        end
        OP_T: row_write[l] = stage_a[l][2] == 2'd3;
        OP_G2R: begin
          row_write[l] = 1'b1;
          row_part[l] = 2'b01;
          row_data[l] = {wb_filter[l], wb_filter[l]};
        end
        OP_G2I: begin
          row_write[l] = 1'b1;
          row_part[l] = 2'b10;
          row_data[l] = {wb_filter[l], wb_filter[l]};
        end
        OP_WT: begin
          row_write[l] = 1'b1;
          row_data[l] = wb_weight[l];
        end
        default: row_write[l] = 1'b0;
      endcase
      row_write[l] = row_write[l] && wb_write[l];
      for (int c = 0; c < 4; c++) begin
        load_upper[l][c] = {{2{estimate_h[24 * (4 * l + c) + 23]}}, estimate_h[24 * (4 * l + c) + 12 +: 12], 2'b00,
                            {2{estimate_h[24 * (4 * l + c) + 11]}}, estimate_h[24 * (4 * l + c) +: 12], 2'b00};
      end
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_rows
    mdet_preproc_rows u_rows (
      .clk         (clk),
      .load        (take),
      .load_slot   (alloc_slot),
      .load_upper  (load_upper[l]),
      .write       (row_write[l]),
      .write_slot  (stage_slot[l][2]),
      .write_lower (row_lower[l]),
      .write_col   (stage_col[l][2]),
      .write_part  (row_part[l]),
      .write_data  (row_data[l]),
      .x_slot      (x_slot[l]),
      .x_lower     (x_lower[l]),
      .x_col       (x_col[l]),
      .x_data      (x_data[l]),
      .y_slot      (y_slot[l]),
      .y_lower     (y_lower[l]),
      .y_col       (y_col[l]),
      .y_data      (y_data[l]),
      .out_slot    (out_slot),
      .out_lower   (out_lower[l])
    );
  end

  // central sum: the lanes' results, then the write one cycle later
  logic               csum_run;
  logic               csum_slot;
  logic signed [45:0] csum_re;
  logic signed [36:0] csum_im;
  logic               central_valid;
  logic [1:0]         central_op;
  logic               central_slot;
  logic [1:0]         central_row;
  logic [1:0]         central_col;
  // Four 37-bit lane results and the R constant need at most 40 bits.
  logic signed [39:0] central_re;
  logic signed [36:0] central_im;

  assign csum_run = prog_csum[10] && block_valid(prog_csum[9]);
  assign csum_slot = block_slot(prog_csum[9]);

  always_comb begin
    csum_re = 46'($signed(lane_p_re[0][36:0])) + 46'($signed(lane_p_re[1][36:0]))
              + 46'($signed(lane_p_re[2][36:0])) + 46'($signed(lane_p_re[3][36:0]));
    csum_im = lane_p_im[0] + lane_p_im[1] + lane_p_im[2] + lane_p_im[3];
    case (prog_csum[8:7])
      CSUM_NORM: csum_re = csum_re + 46'(rho_square);
      CSUM_R: begin
        // each lane's sum starts from the rounding bias, so three are taken off
        csum_re = csum_re - 46'sd6144;
        csum_im = csum_im - 37'sd6144;
      end
      default: csum_re = 46'($signed(~lane_p_re[prog_csum[2:1]][36:0]));
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      central_valid <= 1'b0;
    end else begin
      central_valid <= csum_run;
    end
  end

  always_ff @(posedge clk) begin
    if (csum_run) begin
      central_op <= prog_csum[8:7];
      central_slot <= csum_slot;
      central_row <= prog_csum[6:5];
      central_col <= prog_csum[8:7] == CSUM_NORM ? prog_csum[6:5] : pcol[csum_slot][prog_csum[4:3]];
      central_re <= 40'(csum_re);
      central_im <= csum_im;
    end
  end

  // pivot: the largest norm of the open columns, the lowest sorted index on a tie
  logic       pivot_run;
  logic       pivot_slot;
  logic [1:0] pivot_best;

  assign pivot_run = prog_pivot[3] && block_valid(prog_pivot[2]);
  assign pivot_slot = block_slot(prog_pivot[2]);

  always_comb begin
    logic [29:0] best_norm;
    pivot_best = prog_pivot[1:0];
    best_norm = norm[pivot_slot][pcol[pivot_slot][prog_pivot[1:0]]];
    for (int j = 1; j < 4; j++) begin
      if (2'(j) > prog_pivot[1:0] && norm[pivot_slot][pcol[pivot_slot][j]] > best_norm) begin
        best_norm = norm[pivot_slot][pcol[pivot_slot][j]];
        pivot_best = 2'(j);
      end
    end
  end

  // square root
  logic        sqrt_start;
  logic [31:0] sqrt_radicand;
  logic        sqrt_done;
  logic [15:0] sqrt_root;
  logic [17:0] sqrt_remainder;
  logic        sqrt_slot;
  logic        cap_sqrt_run;
  logic        cap_sqrt_slot;

  assign sqrt_slot = block_slot(prog_sqrt[3]);
  assign sqrt_start = take || (prog_sqrt[4] && block_valid(prog_sqrt[3]));
  assign sqrt_radicand = take ? {8'd0, estimate_nu, 8'd0} : {2'b00, norm[sqrt_slot][pcol[sqrt_slot][prog_sqrt[1:0]]]};
  assign cap_sqrt_run = prog_cap_sqrt[4] && block_valid(prog_cap_sqrt[3]);
  assign cap_sqrt_slot = block_slot(prog_cap_sqrt[3]);

  mdet_preproc_isqrt u_isqrt (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (sqrt_start),
    .radicand  (sqrt_radicand),
    .done      (sqrt_done),
    .root      (sqrt_root),
    .remainder (sqrt_remainder)
  );

  // dividers
  logic [1:0]        div_start;
  logic [1:0]        div_short;
  logic [1:0][24:0]  div_dividend;
  logic [1:0][15:0]  div_divisor;
  logic [1:0]        div_done;
  logic [1:0][19:0]  div_quotient;
  logic [1:0]        cap_div_run;
  logic [1:0]        cap_div_slot;

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      logic       slot;
      logic [1:0] index;
      slot = block_slot(prog_unit[u][5]);
      index = prog_unit[u][1:0];
      div_start[u] = prog_unit[u][6] && block_valid(prog_unit[u][5]);
      div_short[u] = 1'b0;
      div_dividend[u] = 25'h1000000;
      case (prog_unit[u][4:2])
        UNIT_INV: div_divisor[u] = rdiag[slot][index] == 16'd0 ? 16'd1 : rdiag[slot][index];
        UNIT_INVRHO: div_divisor[u] = {4'd0, rho[slot]};
        UNIT_SCALE: div_divisor[u] = {3'd0, mu[index]};
        default: begin
          div_short[u] = 1'b1;
          div_dividend[u] = {8'd0, mu[index], 4'd0};
          div_divisor[u] = mu[index] == 13'd4096 ? 16'd1 : 16'd4096 - {3'd0, mu[index]};
        end
      endcase
      cap_div_run[u] = prog_cap_div[u][6] && block_valid(prog_cap_div[u][5]);
      cap_div_slot[u] = block_slot(prog_cap_div[u][5]);
    end
  end

  for (genvar u = 0; u < 2; u++) begin : g_divider
    mdet_preproc_idiv u_idiv (
      .clk            (clk),
      .rst_n          (rst_n),
      .start          (div_start[u]),
      .short_quotient (div_short[u]),
      .dividend       (div_dividend[u]),
      .divisor        (div_divisor[u]),
      .done           (div_done[u]),
      .quotient       (div_quotient[u])
    );
  end

  // split from the condition products of lanes 1 to 3

  assign split_run = lane_p_valid[1] && stage_op[1][2] == OP_TAU;
  assign split_slot = stage_slot[1][2];

  always_comb begin
    for (int t = 1; t < 4; t++) begin
      at_least[t] = {22'd0, rdiag[split_slot][0], 8'd0} >= lane_p_re[t];
    end
    if (modulation[split_slot][1] || !at_least[1]) begin
      split_code = 3'd0;
    end else if (!at_least[2]) begin
      split_code = 3'd1;
    end else if (!at_least[3]) begin
      split_code = 3'd2;
    end else if (full_tree) begin
      split_code = 3'd4;
    end else begin
      split_code = 3'd3;
    end
  end

  // block ends
  always_comb begin
    finish = 2'b00;
    for (int b = 0; b < 2; b++) begin
      logic old;
      old = b == 1;
      if (block_valid(old)) begin
        if ((prog_end[2 * b] && split[block_slot(old)] != 3'd0) || (prog_end[2 * b + 1] && split[block_slot(old)] == 3'd0)) begin
          finish[block_slot(old)] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 2'b00;
      out_slot <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (finish[b]) begin
          done[b] <= 1'b1;
        end else if (ent_valid && ent_ready && out_slot == 1'(b)) begin
          done[b] <= 1'b0;
        end
      end
      if (ent_valid && ent_ready) begin
        out_slot <= !out_slot;
      end
    end
  end

  // state writes
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      // take
      if (take && alloc_slot == 1'(b)) begin
        for (int r = 0; r < 4; r++) begin
          pcol[b][r] <= 2'(r);
        end
        modulation[b] <= estimate_mod;
      end

      // central writes
      if (central_valid && central_slot == 1'(b)) begin
        case (central_op)
          CSUM_NORM: norm[b][central_col] <= central_re[29:0];
          CSUM_R: begin
            if (central_row == 2'd2) begin
              r_last[b] <= {sat16(46'(central_im) >>> 12), sat16(46'(central_re >>> 12))};
            end else begin
              r_row[b][central_row[0]][central_col] <= {sat16(46'(central_im) >>> 12), sat16(46'(central_re >>> 12))};
            end
          end
          default: norm[b][central_col] <= central_re[39] ? 30'd0 : central_re[29:0];
        endcase
      end

      // pivot swap
      if (pivot_run && pivot_slot == 1'(b)) begin
        pcol[b][prog_pivot[1:0]] <= pcol[b][pivot_best];
        pcol[b][pivot_best] <= pcol[b][prog_pivot[1:0]];
      end

      // square root results
      if (cap_sqrt_run && cap_sqrt_slot == 1'(b)) begin
        if (prog_cap_sqrt[2]) begin
          rdiag[b][prog_cap_sqrt[1:0]] <= sqrt_root;
        end else begin
          rho[b] <= sqrt_root == 16'd0 ? 12'd1 : sqrt_root[11:0];
        end
      end

      // divider results
      for (int u = 0; u < 2; u++) begin
        if (cap_div_run[u] && cap_div_slot[u] == 1'(b)) begin
          case (prog_cap_div[u][4:2])
            UNIT_INV, UNIT_SCALE: begin
            end
            UNIT_INVRHO: inv_rho[b] <= div_quotient[u];
            default: lambda[b][pcol[b][prog_cap_div[u][1:0]]] <= div_quotient[u][7:0];
          endcase
        end
      end

      if (split_run && split_slot == 1'(b)) begin
        split[b] <= split_code;
      end
    end
  end

  // state of one block at a time
  // Only the young block reads nu and rho^2 (phases 0 to 9), only the old
  // block writes and reads mu and the scales (phases 124 to 173), and the
  // reciprocal of a step is read before the next one is captured, whichever
  // block it belongs to. One copy of each therefore serves both slots. The
  // cycle model checks all three for the program that it writes.
  always_ff @(posedge clk) begin
    if (take) begin
      nu <= estimate_nu;
    end

    // nu 2^8 is below 2^24 and the remainder never exceeds it
    if (cap_sqrt_run && !prog_cap_sqrt[2]) begin
      rho_square <= sqrt_root == 16'd0 ? 24'd1 : {nu, 8'd0} - {6'd0, sqrt_remainder};
    end

    for (int l = 0; l < 4; l++) begin
      if (wb_write[l] && stage_op[l][2] == OP_MU && stage_a[l][2] == 2'd3) begin
        mu[l] <= wb_mu[l];
      end
    end

    for (int u = 0; u < 2; u++) begin
      if (cap_div_run[u]) begin
        case (prog_cap_div[u][4:2])
          UNIT_INV: inv <= div_quotient[u];
          UNIT_SCALE: scale[prog_cap_div[u][1:0]] <= div_quotient[u];
          default: begin
          end
        endcase
      end
    end
  end

  // entry
  logic [684:0] entry;
  logic         linear;
  logic [7:0]   lambda_tree;

  assign linear = split[out_slot] == 3'd0;
  assign lambda_tree = inv_rho[out_slot][19:16] != 4'd0 ? 8'd255 : inv_rho[out_slot][15:8];

  always_comb begin
    entry = '0;
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < 4; r++) begin
        entry[24 * (4 * k + r) +: 24] = {out_lower[r][k][27:16], out_lower[r][k][11:0]};
      end
    end
    if (!linear) begin
      for (int k = 0; k < 4; k++) begin
        entry[384 + 16 * k +: 16] = rdiag[out_slot][k];
        entry[672 + 2 * k +: 2] = pcol[out_slot][k];
        entry[640 + 8 * k +: 8] = lambda_tree;
      end
      entry[448 +: 32] = r_row[out_slot][0][pcol[out_slot][1]];
      entry[480 +: 32] = r_row[out_slot][0][pcol[out_slot][2]];
      entry[512 +: 32] = r_row[out_slot][0][pcol[out_slot][3]];
      entry[544 +: 32] = r_row[out_slot][1][pcol[out_slot][2]];
      entry[576 +: 32] = r_row[out_slot][1][pcol[out_slot][3]];
      entry[608 +: 32] = r_last[out_slot];
    end else begin
      for (int k = 0; k < 4; k++) begin
        entry[640 + 8 * k +: 8] = lambda[out_slot][k];
        entry[672 + 2 * k +: 2] = 2'(k);
      end
    end
    entry[681:680] = modulation[out_slot];
    entry[684:682] = split[out_slot];
  end

  assign ent_valid = done[out_slot];
  assign ent_data = {339'd0, entry};

  assign idle = !beat_valid && !estimate_full && empty && done == 2'b00;

endmodule
