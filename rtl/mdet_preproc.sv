// Preprocessor: turns each channel estimate into a matrix entry (sorted MMSE
// QR, split, tree fields or linear filter). It is one engine of four row
// lanes with two multipliers each, one square root and one divider. Two block
// slots keep two blocks in flight, each walked through its micro-operations
// by its own sequencer context, and the older block is served first. A
// finished entry is offered from its slot and the tail registers.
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

  // micro-operations
  typedef enum logic [3:0] {
    OP_NONE,
    OP_NORM,
    OP_QU,
    OP_QL,
    OP_RL,
    OP_RU,
    OP_DOWN,
    OP_UU,
    OP_UL,
    OP_TAU,
    OP_MU,
    OP_T,
    OP_G1,
    OP_G2
  } op_t;

  typedef struct packed {
    op_t        op;
    logic       slot;
    logic [1:0] step;
    logic [1:0] col;
    logic       part;
    logic [1:0] row;
    logic       first;
    logic       last;
    logic [3:0] lanes;
  } uop_t;

  // sequencer states
  typedef enum logic [4:0] {
    C_IDLE,
    C_NORM,
    C_WAIT_INV,
    C_QU,
    C_QL,
    C_R,
    C_DOWN,
    C_U,
    C_WAIT_ROOT,
    C_TAU,
    C_MU_EARLY,
    C_TAIL,
    C_MU_LAST,
    C_T,
    C_G1,
    C_G2,
    C_WAIT_END,
    C_DONE
  } context_t;

  typedef enum logic [2:0] {
    P_IDLE,
    P_WAIT,
    P_SQRT,
    P_ROOT,
    P_DIV,
    P_INV,
    P_READY
  } pivot_t;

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

  // block slots
  // Lower row s holds columns s to 3 (sorted order), so the entries below
  // its diagonal are constant zero and have no flops.
  logic signed [15:0] upper_re [2][4][4];
  logic signed [15:0] upper_im [2][4][4];
  logic signed [15:0] lower_re [2][4][4];
  logic signed [15:0] lower_im [2][4][4];
  logic [31:0]        norm [2][4];
  logic signed [15:0] roff_re [2][4][4];
  logic signed [15:0] roff_im [2][4][4];
  logic [15:0]        rdiag [2][4];
  logic [1:0]         perm [2][4];
  logic [11:0]        rho [2];
  logic [24:0]        rho_square [2];
  logic [15:0]        nu [2];
  logic [1:0]         modulation [2];
  logic [2:0]         split [2];
  logic [19:0]        inv [2];
  logic [19:0]        inv_rho [2];
  logic [36:0]        r_acc [2][2];
  logic [1:0]         pivot [2];
  logic               above [2][4][4];

  logic signed [15:0] lower_view_re [2][4][4];
  logic signed [15:0] lower_view_im [2][4][4];
  logic signed [15:0] roff_view_re [2][4][4];
  logic signed [15:0] roff_view_im [2][4][4];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          lower_view_re[b][r][c] = c >= r ? lower_re[b][r][c] : 16'sd0;
          lower_view_im[b][r][c] = c > r ? lower_im[b][r][c] : 16'sd0;
          roff_view_re[b][r][c] = c > r ? roff_re[b][r][c] : 16'sd0;
          roff_view_im[b][r][c] = c > r ? roff_im[b][r][c] : 16'sd0;
        end
      end
    end
  end

  // tail registers
  // Only the oldest block runs its tail, so they are held once.
  logic signed [23:0] filter_re [4][4];
  logic signed [23:0] filter_im [4][4];
  logic [12:0]        mu [4];
  logic [19:0]        scale [4];
  logic [7:0]         lambda_layer [4];

  // contexts
  logic               slot_old;
  context_t           state [2];
  pivot_t             chain [2];
  logic [1:0]         step [2];
  logic [1:0]         chain_step [2];
  logic [2:0]         chain_wait [2];
  logic [1:0]         wait_count [2];
  logic [2:0]         settle [2];
  logic [1:0]         count_col [2];
  logic [1:0]         count_row [2];
  logic               count_part [2];
  logic               count_half [2];
  logic [3:1]         r_written [2];
  logic               rho_pending [2];
  logic               inv_rho_pending [2];
  logic               inv_rho_known [2];
  logic               mu_ready;
  logic [3:0]         tail_issued;
  logic [3:0]         tail_done;
  logic               tail_busy;
  logic               busy [2];
  logic               oldest [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      busy[b] = state[b] != C_IDLE;
      oldest[b] = slot_old == 1'(b);
    end
  end

  // pivot search
  // The comparisons of the norms are registered, so a pivot reads the order
  // of the cycle before. The chain waits until the last norm write of the
  // step is one cycle old.
  logic [1:0]  best [2];
  logic [31:0] best_norm [2];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (busy[b]) begin
        for (int j = 1; j < 4; j++) begin
          for (int i = 0; i < j; i++) begin
            above[b][j][i] <= norm[b][j] > norm[b][i];
          end
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      best[b] = chain_step[b];
      for (int j = 1; j < 4; j++) begin
        if (2'(j) > chain_step[b] && above[b][j][best[b]]) begin
          best[b] = 2'(j);
        end
      end
      best_norm[b] = norm[b][best[b]];
    end
  end

  // square root
  logic        sqrt_busy;
  logic        sqrt_done;
  logic [15:0] sqrt_root;
  logic [17:0] sqrt_remainder;
  logic        sqrt_owner;
  logic        sqrt_rho;
  logic        sqrt_free;
  logic        sqrt_grant [2];
  logic        take_grant;
  logic        sqrt_start;
  logic [31:0] sqrt_radicand;
  logic        take_slot;
  logic        slot_free;

  assign sqrt_free = !sqrt_busy || sqrt_done;
  assign take_slot = busy[slot_old] ? !slot_old : slot_old;
  assign slot_free = !busy[take_slot];

  always_comb begin
    sqrt_grant[0] = 1'b0;
    sqrt_grant[1] = 1'b0;
    take_grant = 1'b0;
    if (sqrt_free) begin
      if (chain[slot_old] == P_SQRT) begin
        sqrt_grant[slot_old] = 1'b1;
      end else if (chain[!slot_old] == P_SQRT) begin
        sqrt_grant[!slot_old] = 1'b1;
      end else if (estimate_full && slot_free) begin
        take_grant = 1'b1;
      end
    end
    sqrt_start = sqrt_grant[0] || sqrt_grant[1] || take_grant;
    if (take_grant) begin
      sqrt_radicand = {8'd0, estimate_nu, 8'd0};
    end else if (sqrt_grant[1]) begin
      sqrt_radicand = best_norm[1];
    end else begin
      sqrt_radicand = best_norm[0];
    end
  end

  assign take = take_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sqrt_busy <= 1'b0;
    end else if (sqrt_start) begin
      sqrt_busy <= 1'b1;
    end else if (sqrt_done) begin
      sqrt_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sqrt_start) begin
      sqrt_owner <= take_grant ? take_slot : sqrt_grant[1];
      sqrt_rho <= take_grant;
    end
  end

  mdet_preproc_isqrt u_isqrt (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (sqrt_start),
    .radicand  (sqrt_radicand),
    .done      (sqrt_done),
    .root      (sqrt_root),
    .remainder (sqrt_remainder)
  );

  // divider
  // Requests in order of priority: the older context first, and within a
  // context the reciprocal, then 1/rho, then the tail divisions.
  localparam logic [1:0] DIV_RECIP = 2'd0;
  localparam logic [1:0] DIV_RHO = 2'd1;
  localparam logic [1:0] DIV_SCALE = 2'd2;
  localparam logic [1:0] DIV_LAMBDA = 2'd3;

  logic        div_busy;
  logic        div_done;
  logic [19:0] div_quotient;
  logic        div_free;
  logic        div_start;
  logic        div_slot;
  logic [1:0]  div_kind;
  logic [1:0]  div_row;
  logic        div_short;
  logic [24:0] div_dividend;
  logic [15:0] div_divisor;
  logic        div_want [2];
  logic [1:0]  want_kind [2];
  logic        div_grant [2];
  logic        owner_slot;
  logic [1:0]  owner_kind;
  logic [1:0]  owner_row;
  logic [1:0]  tail_row;

  assign div_free = !div_busy || div_done;
  assign tail_row = tail_issued[1:0];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      div_want[b] = 1'b1;
      want_kind[b] = DIV_RECIP;
      if (chain[b] == P_DIV) begin
        want_kind[b] = DIV_RECIP;
      end else if (inv_rho_pending[b]) begin
        want_kind[b] = DIV_RHO;
      end else if (oldest[b] && mu_ready && !tail_busy && tail_issued != 4'd8) begin
        want_kind[b] = tail_issued[2] ? DIV_LAMBDA : DIV_SCALE;
      end else begin
        div_want[b] = 1'b0;
      end
    end
    div_grant[0] = 1'b0;
    div_grant[1] = 1'b0;
    if (div_free) begin
      if (div_want[slot_old]) begin
        div_grant[slot_old] = 1'b1;
      end else if (div_want[!slot_old]) begin
        div_grant[!slot_old] = 1'b1;
      end
    end
    div_start = div_grant[0] || div_grant[1];
    div_slot = div_grant[1];
    div_kind = want_kind[div_slot];
    div_row = tail_row;
    div_short = div_kind == DIV_LAMBDA;
    div_dividend = 25'h1000000;
    div_divisor = rdiag[div_slot][step[div_slot]];
    case (div_kind)
      DIV_RECIP: div_divisor = rdiag[div_slot][chain_step[div_slot]];
      DIV_RHO: div_divisor = 16'(rho[div_slot]);
      DIV_SCALE: div_divisor = 16'(mu[tail_row]);
      default: begin
        div_dividend = {8'd0, mu[tail_row], 4'd0};
        div_divisor = mu[tail_row] >= 13'd4095 ? 16'd1 : 16'(13'd4096 - mu[tail_row]);
      end
    endcase
    if (div_divisor == 16'd0) begin
      div_divisor = 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      div_busy <= 1'b0;
    end else if (div_start) begin
      div_busy <= 1'b1;
    end else if (div_done) begin
      div_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (div_start) begin
      owner_slot <= div_slot;
      owner_kind <= div_kind;
      owner_row <= div_row;
    end
  end

  mdet_preproc_idiv u_idiv (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (div_start),
    .short_quotient (div_short),
    .dividend       (div_dividend),
    .divisor        (div_divisor),
    .done           (div_done),
    .quotient       (div_quotient)
  );

  // issue
  // Each context offers its next micro-operation. The older one is granted
  // first, and at most one micro-operation issues a cycle.
  uop_t want [2];
  logic want_valid [2];
  logic grant [2];
  uop_t issue;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      want[b] = '0;
      want[b].slot = 1'(b);
      want[b].step = step[b];
      want[b].col = count_col[b];
      want[b].row = count_row[b];
      want[b].part = count_part[b];
      want_valid[b] = 1'b0;
      case (state[b])
        C_NORM: begin
          want_valid[b] = wait_count[b] == 2'd0;
          want[b].op = OP_NORM;
          want[b].lanes = 4'b1111;
          want[b].last = count_col[b] == 2'd3;
        end
        C_QU: begin
          want_valid[b] = 1'b1;
          want[b].op = OP_QU;
          want[b].col = step[b];
          want[b].lanes = 4'b1111;
        end
        C_QL: begin
          want_valid[b] = 1'b1;
          want[b].op = OP_QL;
          want[b].col = step[b];
          want[b].lanes = 4'(5'b1111 >> (2'd3 - step[b]));
        end
        C_R: begin
          want_valid[b] = wait_count[b] == 2'd0;
          want[b].op = (step[b] != 2'd0 && !count_half[b]) ? OP_RL : OP_RU;
          want[b].lanes = want[b].op == OP_RL ? 4'(4'b0111 >> (2'd3 - step[b])) : 4'b1111;
        end
        C_DOWN: begin
          want_valid[b] = r_written[b] == 3'b111;
          want[b].op = OP_DOWN;
          want[b].lanes = 4'(4'b0111 >> step[b]);
        end
        C_U: begin
          want_valid[b] = 1'b1;
          want[b].op = count_half[b] ? OP_UL : OP_UU;
          want[b].lanes = count_half[b] ? 4'(5'b1111 >> (2'd3 - step[b])) : 4'b1111;
        end
        C_TAU: begin
          want_valid[b] = 1'b1;
          want[b].op = OP_TAU;
          want[b].lanes = 4'b1110;
        end
        C_MU_EARLY: begin
          want_valid[b] = oldest[b];
          want[b].op = OP_MU;
          want[b].lanes = 4'(5'b1111 >> (2'd3 - count_col[b]));
        end
        C_MU_LAST: begin
          want_valid[b] = 1'b1;
          want[b].op = OP_MU;
          want[b].col = 2'd3;
          want[b].lanes = 4'b1111;
          want[b].last = 1'b1;
        end
        C_T: begin
          want_valid[b] = 1'b1;
          want[b].op = OP_T;
          want[b].lanes = 4'b1111;
          want[b].first = count_col[b] == count_row[b];
          want[b].last = count_col[b] == 2'd3;
        end
        C_G1: begin
          want_valid[b] = wait_count[b] == 2'd0;
          want[b].op = OP_G1;
          want[b].lanes = 4'b1111;
        end
        C_G2: begin
          want_valid[b] = wait_count[b] == 2'd0 && tail_done >= 4'd4;
          want[b].op = OP_G2;
          want[b].lanes = 4'b1111;
        end
        default: begin
          want_valid[b] = 1'b0;
        end
      endcase
    end
    grant[0] = 1'b0;
    grant[1] = 1'b0;
    if (want_valid[slot_old]) begin
      grant[slot_old] = 1'b1;
    end else if (want_valid[!slot_old]) begin
      grant[!slot_old] = 1'b1;
    end
    issue = grant[1] ? want[1] : want[0];
    if (!grant[0] && !grant[1]) begin
      issue.op = OP_NONE;
      issue.lanes = 4'd0;
    end
  end

  // pipeline of the micro-operations: operand, product, combine, writeback,
  // central rounding
  uop_t at_operand;
  uop_t at_product;
  uop_t at_combine;
  uop_t at_write;
  uop_t at_central;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_operand.op <= OP_NONE;
      at_product.op <= OP_NONE;
      at_combine.op <= OP_NONE;
      at_write.op <= OP_NONE;
      at_central.op <= OP_NONE;
    end else begin
      at_operand.op <= issue.op;
      at_product.op <= at_operand.op;
      at_combine.op <= at_product.op;
      at_write.op <= at_combine.op;
      at_central.op <= at_write.op;
    end
  end

  always_ff @(posedge clk) begin
    if (issue.op != OP_NONE) begin
      {at_operand.slot, at_operand.step, at_operand.col, at_operand.part, at_operand.row,
       at_operand.first, at_operand.last, at_operand.lanes} <=
        {issue.slot, issue.step, issue.col, issue.part, issue.row, issue.first, issue.last, issue.lanes};
    end
    if (at_operand.op != OP_NONE) begin
      {at_product.slot, at_product.step, at_product.col, at_product.part, at_product.row,
       at_product.first, at_product.last, at_product.lanes} <=
        {at_operand.slot, at_operand.step, at_operand.col, at_operand.part, at_operand.row,
         at_operand.first, at_operand.last, at_operand.lanes};
    end
    if (at_product.op != OP_NONE) begin
      {at_combine.slot, at_combine.step, at_combine.col, at_combine.part, at_combine.row,
       at_combine.first, at_combine.last, at_combine.lanes} <=
        {at_product.slot, at_product.step, at_product.col, at_product.part, at_product.row,
         at_product.first, at_product.last, at_product.lanes};
    end
    if (at_combine.op != OP_NONE) begin
      {at_write.slot, at_write.step, at_write.col, at_write.part, at_write.row,
       at_write.first, at_write.last, at_write.lanes} <=
        {at_combine.slot, at_combine.step, at_combine.col, at_combine.part, at_combine.row,
         at_combine.first, at_combine.last, at_combine.lanes};
    end
    if (at_write.op != OP_NONE) begin
      {at_central.slot, at_central.step, at_central.col, at_central.part, at_central.row,
       at_central.first, at_central.last, at_central.lanes} <=
        {at_write.slot, at_write.step, at_write.col, at_write.part, at_write.row,
         at_write.first, at_write.last, at_write.lanes};
    end
  end

  // lane operands
  // Lane l reads its own upper and lower row of the operand's slot, plus
  // three buses: one lower entry, row k of R and a scalar.
  logic               lane_issue [4];
  logic [1:0]         lane_mode [4];
  logic               lane_subtract [4];
  logic [2:0]         lane_term [4];
  logic               lane_sum_im [4];
  logic signed [23:0] lane_x_re [4];
  logic signed [15:0] lane_x_im [4];
  logic signed [20:0] lane_y_re [4];
  logic signed [15:0] lane_y_im [4];
  logic [31:0]        lane_base [4];

  logic               operand_slot;
  logic [1:0]         operand_step;
  logic [1:0]         operand_col;
  logic               operand_part;
  logic [1:0]         operand_row;
  logic signed [15:0] bus_lower_re;
  logic signed [15:0] bus_lower_im;
  logic signed [15:0] bus_r_re;
  logic signed [15:0] bus_r_im;

  assign operand_slot = at_operand.slot;
  assign operand_step = at_operand.step;
  assign operand_col = at_operand.col;
  assign operand_part = at_operand.part;
  assign operand_row = at_operand.row;
  assign bus_lower_re = lower_view_re[operand_slot][operand_row][operand_col];
  assign bus_lower_im = lower_view_im[operand_slot][operand_row][operand_col];
  assign bus_r_re = roff_view_re[operand_slot][operand_step][operand_col];
  assign bus_r_im = roff_view_im[operand_slot][operand_step][operand_col];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic signed [15:0] up_k_re;
      logic signed [15:0] up_k_im;
      logic signed [15:0] up_j_re;
      logic signed [15:0] up_j_im;
      logic signed [15:0] lo_k_re;
      logic signed [15:0] lo_k_im;
      logic signed [15:0] lo_j_re;
      logic signed [15:0] lo_j_im;
      logic [1:0]         down_col;
      up_k_re = upper_re[operand_slot][l][operand_step];
      up_k_im = upper_im[operand_slot][l][operand_step];
      up_j_re = upper_re[operand_slot][l][operand_col];
      up_j_im = upper_im[operand_slot][l][operand_col];
      lo_k_re = lower_view_re[operand_slot][l][operand_step];
      lo_k_im = lower_view_im[operand_slot][l][operand_step];
      lo_j_re = lower_view_re[operand_slot][l][operand_col];
      lo_j_im = lower_view_im[operand_slot][l][operand_col];
      down_col = operand_step + 2'd1 + 2'(l);

      lane_issue[l] = at_operand.op != OP_NONE && at_operand.lanes[l];
      lane_mode[l] = operand_part ? MODE_IMAG : MODE_REAL;
      lane_subtract[l] = operand_part;
      lane_term[l] = TERM_ZERO;
      lane_sum_im[l] = operand_part;
      lane_x_re[l] = 24'(up_k_re);
      lane_x_im[l] = up_k_im;
      lane_y_re[l] = 21'(up_j_re);
      lane_y_im[l] = up_j_im;
      lane_base[l] = 32'(operand_part ? up_j_im : up_j_re);
      case (at_operand.op)
        OP_NORM: begin
          lane_x_re[l] = 24'(up_j_re);
          lane_x_im[l] = up_j_im;
          lane_mode[l] = MODE_REAL;
          lane_subtract[l] = 1'b0;
        end
        OP_QU: begin
          lane_y_re[l] = {1'b0, inv[operand_slot]};
          lane_mode[l] = MODE_SCALE;
          lane_term[l] = TERM_BIAS12;
        end
        OP_QL: begin
          lane_x_re[l] = 24'(lo_k_re);
          lane_x_im[l] = lo_k_im;
          lane_y_re[l] = {1'b0, inv[operand_slot]};
          lane_mode[l] = MODE_SCALE;
          lane_term[l] = TERM_BIAS12;
        end
        OP_RL: begin
          lane_x_re[l] = 24'(lo_k_re);
          lane_x_im[l] = lo_k_im;
          lane_y_re[l] = 21'(lo_j_re);
          lane_y_im[l] = lo_j_im;
        end
        OP_RU: begin
        end
        OP_DOWN: begin
          lane_x_re[l] = 24'(roff_view_re[operand_slot][operand_step][down_col]);
          lane_x_im[l] = roff_view_im[operand_slot][operand_step][down_col];
          lane_y_re[l] = 21'(roff_view_re[operand_slot][operand_step][down_col]);
          lane_y_im[l] = roff_view_im[operand_slot][operand_step][down_col];
          lane_mode[l] = MODE_REAL;
          lane_subtract[l] = 1'b0;
          lane_term[l] = TERM_NORM;
          lane_base[l] = norm[operand_slot][down_col];
        end
        // plain product x r_kj, real part x_re r_re - x_im r_im
        OP_UU: begin
          lane_y_re[l] = 21'(bus_r_re);
          lane_y_im[l] = bus_r_im;
          lane_subtract[l] = !operand_part;
          lane_term[l] = TERM_UPDATE;
        end
        OP_UL: begin
          lane_x_re[l] = 24'(lo_k_re);
          lane_x_im[l] = lo_k_im;
          lane_y_re[l] = 21'(bus_r_re);
          lane_y_im[l] = bus_r_im;
          lane_subtract[l] = !operand_part;
          lane_term[l] = TERM_UPDATE;
          lane_base[l] = 32'(operand_part ? lo_j_im : lo_j_re);
        end
        OP_TAU: begin
          lane_x_re[l] = {8'd0, rdiag[operand_slot][3]};
          lane_x_im[l] = 16'sd0;
          lane_y_re[l] = l == 1 ? {5'd0, tau1} : l == 2 ? {5'd0, tau2} : {5'd0, tau3};
          lane_mode[l] = MODE_WIDE;
        end
        OP_MU: begin
          lane_x_re[l] = 24'(lo_j_re);
          lane_x_im[l] = lo_j_im;
          lane_y_re[l] = 21'(lo_j_re);
          lane_y_im[l] = lo_j_im;
          lane_mode[l] = MODE_REAL;
          lane_subtract[l] = 1'b0;
          lane_sum_im[l] = 1'b0;
          lane_term[l] = operand_col == 2'(l) ? TERM_SUM_FIRST : TERM_SUM;
        end
        // conj(upper(l, k)) lower(s, k), summed over k
        OP_T: begin
          lane_x_re[l] = 24'(up_j_re);
          lane_x_im[l] = up_j_im;
          lane_y_re[l] = 21'(bus_lower_re);
          lane_y_im[l] = bus_lower_im;
          lane_term[l] = at_operand.first ? TERM_SUM_FIRST : TERM_SUM;
        end
        OP_G1: begin
          lane_x_re[l] = 24'(filter_re[operand_row][l][15:0]);
          lane_x_im[l] = filter_im[operand_row][l][15:0];
          lane_y_re[l] = {1'b0, inv_rho[operand_slot]};
          lane_mode[l] = MODE_SCALE;
          lane_term[l] = TERM_BIAS12;
        end
        OP_G2: begin
          lane_x_re[l] = operand_part ? filter_im[operand_row][l] : filter_re[operand_row][l];
          lane_x_im[l] = 16'sd0;
          lane_y_re[l] = {1'b0, scale[operand_row]};
          lane_mode[l] = MODE_WIDE;
          lane_subtract[l] = 1'b0;
          lane_term[l] = TERM_BIAS16;
        end
        default: begin
        end
      endcase
    end
  end

  // lanes
  logic               lane_valid [4];
  logic signed [45:0] lane_result_re [4];
  logic signed [37:0] lane_result_im [4];
  logic signed [15:0] lane_round12_re [4];
  logic signed [15:0] lane_round12_im [4];
  logic signed [15:0] lane_update [4];
  logic [31:0]        lane_norm_left [4];
  logic [12:0]        lane_mu [4];
  logic signed [23:0] lane_shift12_re [4];
  logic signed [23:0] lane_shift12_im [4];
  logic signed [11:0] lane_round16 [4];

  for (genvar l = 0; l < 4; l++) begin : g_lane
    mdet_preproc_lane u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .issue      (lane_issue[l]),
      .mode       (lane_mode[l]),
      .subtract   (lane_subtract[l]),
      .term       (lane_term[l]),
      .sum_im     (lane_sum_im[l]),
      .x_re       (lane_x_re[l]),
      .x_im       (lane_x_im[l]),
      .y_re       (lane_y_re[l]),
      .y_im       (lane_y_im[l]),
      .base       (lane_base[l]),
      .valid      (lane_valid[l]),
      .result_re  (lane_result_re[l]),
      .result_im  (lane_result_im[l]),
      .round12_re (lane_round12_re[l]),
      .round12_im (lane_round12_im[l]),
      .update     (lane_update[l]),
      .norm_left  (lane_norm_left[l]),
      .mu         (lane_mu[l]),
      .shift12_re (lane_shift12_re[l]),
      .shift12_im (lane_shift12_im[l]),
      .round16    (lane_round16[l])
    );
  end

  // central sum
  // The four lane results and one more term are added in the writeback
  // cycle. An R sum takes its lower-row part from r_acc of its slot, and the
  // rounding of R and the norm write follow in the next cycle.
  function automatic logic [36:0] prefix_add(input logic [36:0] a, input logic [36:0] b);
    logic [36:0] half_sum;
    logic [36:0] gen;
    logic [36:0] pro;
    logic [36:0] next_gen;
    logic [36:0] next_pro;
    half_sum = a ^ b;
    gen = a & b;
    pro = half_sum;
    for (int d = 1; d < 37; d = 2 * d) begin
      next_gen = gen;
      next_pro = pro;
      for (int i = d; i < 37; i++) begin
        next_gen[i] = gen[i] | (pro[i] & gen[i - d]);
        next_pro[i] = pro[i] & pro[i - d];
      end
      gen = next_gen;
      pro = next_pro;
    end
    prefix_add = half_sum ^ {gen[35:0], 1'b0};
  endfunction

  function automatic logic [73:0] compress(input logic [36:0] a, input logic [36:0] b, input logic [36:0] c);
    logic [35:0] carry;
    carry = (a[35:0] & b[35:0]) | (a[35:0] & c[35:0]) | (b[35:0] & c[35:0]);
    compress = {a ^ b ^ c, carry, 1'b0};
  endfunction

  logic [36:0] central_term [5];
  logic [73:0] pair1;
  logic [73:0] pair2;
  logic [73:0] pair3;
  logic [36:0] central_total;
  logic [36:0] central_sum;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      central_term[l] = lane_valid[l] ? lane_result_re[l][36:0] : 37'd0;
    end
    central_term[4] = 37'd2048;
    if (at_write.op == OP_NORM) begin
      central_term[4] = 37'(rho_square[at_write.slot]);
    end else if (at_write.op == OP_RU && at_write.step != 2'd0) begin
      central_term[4] = r_acc[at_write.slot][at_write.part];
    end
    pair1 = compress(central_term[0], central_term[1], central_term[2]);
    pair2 = compress(pair1[73:37], pair1[36:0], central_term[3]);
    pair3 = compress(pair2[73:37], pair2[36:0], central_term[4]);
    central_total = prefix_add(pair3[73:37], pair3[36:0]);
  end

  always_ff @(posedge clk) begin
    if (at_write.op == OP_NORM || at_write.op == OP_RU) begin
      central_sum <= central_total;
    end
    if (at_write.op == OP_RL) begin
      r_acc[at_write.slot][at_write.part] <= central_total;
    end
  end

  function automatic logic signed [15:0] round12_sat16(input logic [36:0] value);
    logic signed [24:0] high;
    high = 25'($signed(value) >>> 12);
    if (high > 25'sd32767) begin
      round12_sat16 = 16'sh7fff;
    end else if (high < -25'sd32768) begin
      round12_sat16 = -16'sd32768;
    end else begin
      round12_sat16 = high[15:0];
    end
  endfunction

  // split decision
  logic [2:0]  split_next;
  logic [31:0] corner_scaled;
  logic        above1;
  logic        above2;
  logic        above3;

  assign corner_scaled = {8'd0, rdiag[at_write.slot][0], 8'd0};
  assign above1 = corner_scaled >= lane_result_re[1][31:0];
  assign above2 = corner_scaled >= lane_result_re[2][31:0];
  assign above3 = corner_scaled >= lane_result_re[3][31:0];

  always_comb begin
    if (modulation[at_write.slot][1] || !above1) begin
      split_next = 3'd0;
    end else if (!above2) begin
      split_next = 3'd1;
    end else if (!above3) begin
      split_next = 3'd2;
    end else if (full_tree) begin
      split_next = 3'd4;
    end else begin
      split_next = 3'd3;
    end
  end

  // sequencers
  logic [1:0] next_col [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      next_col[b] = count_col[b] + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_old <= 1'b0;
      mu_ready <= 1'b0;
      tail_issued <= 4'd0;
      tail_done <= 4'd0;
      tail_busy <= 1'b0;
      for (int b = 0; b < 2; b++) begin
        state[b] <= C_IDLE;
        chain[b] <= P_IDLE;
        wait_count[b] <= 2'd0;
        settle[b] <= 3'd0;
        chain_wait[b] <= 3'd0;
        rho_pending[b] <= 1'b0;
        inv_rho_pending[b] <= 1'b0;
        inv_rho_known[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (wait_count[b] != 2'd0) begin
          wait_count[b] <= wait_count[b] - 2'd1;
        end
        if (settle[b] != 3'd0) begin
          settle[b] <= settle[b] - 3'd1;
        end
        if (grant[b]) begin
          settle[b] <= 3'd5;
        end

        // pivot chain
        case (chain[b])
          P_WAIT: begin
            chain_wait[b] <= chain_wait[b] - 3'd1;
            if (chain_wait[b] == 3'd0) begin
              chain[b] <= P_SQRT;
            end
          end
          P_SQRT: begin
            if (sqrt_grant[b]) begin
              chain[b] <= P_ROOT;
            end
          end
          P_ROOT: begin
            if (sqrt_done && sqrt_owner == 1'(b) && !sqrt_rho) begin
              chain[b] <= P_DIV;
            end
          end
          P_DIV: begin
            if (div_grant[b]) begin
              chain[b] <= P_INV;
            end
          end
          P_INV: begin
            if (div_done && owner_slot == 1'(b) && owner_kind == DIV_RECIP) begin
              chain[b] <= P_READY;
            end
          end
          default: begin
          end
        endcase

        // rho and 1/rho
        if (sqrt_done && sqrt_owner == 1'(b) && sqrt_rho) begin
          rho_pending[b] <= 1'b0;
          inv_rho_pending[b] <= 1'b1;
        end
        if (div_grant[b] && want_kind[b] == DIV_RHO) begin
          inv_rho_pending[b] <= 1'b0;
        end
        if (div_done && owner_slot == 1'(b) && owner_kind == DIV_RHO) begin
          inv_rho_known[b] <= 1'b1;
        end

        // central R writes
        if (at_central.op == OP_RU && at_central.slot == 1'(b) && at_central.part) begin
          r_written[b][at_central.col] <= 1'b1;
        end

        case (state[b])
          C_IDLE: begin
            if (take && take_slot == 1'(b)) begin
              state[b] <= C_NORM;
              rho_pending[b] <= 1'b1;
              inv_rho_known[b] <= 1'b0;
              step[b] <= 2'd0;
              count_col[b] <= 2'd0;
              // The norm sums add rho^2 in their writeback, at least four
              // cycles after the take; the root arrives within five.
              wait_count[b] <= 2'd1;
              if (!busy[1 - b]) begin
                slot_old <= 1'(b);
              end
            end
          end
          C_NORM: begin
            if (grant[b]) begin
              count_col[b] <= next_col[b];
              if (count_col[b] == 2'd3) begin
                state[b] <= C_WAIT_INV;
                chain[b] <= P_WAIT;
                chain_step[b] <= 2'd0;
                chain_wait[b] <= 3'd5;
              end
            end
          end
          C_WAIT_INV: begin
            if (chain[b] == P_READY && settle[b] == 3'd0) begin
              state[b] <= C_QU;
            end
          end
          C_QU: begin
            if (grant[b]) begin
              state[b] <= C_QL;
              chain[b] <= P_IDLE;
            end
          end
          C_QL: begin
            if (grant[b]) begin
              wait_count[b] <= 2'd3;
              count_col[b] <= step[b] + 2'd1;
              count_part[b] <= 1'b0;
              count_half[b] <= 1'b0;
              for (int j = 1; j < 4; j++) begin
                r_written[b][j] <= 2'(j) <= step[b];
              end
              state[b] <= step[b] == 2'd3 ? C_TAIL : C_R;
            end
          end
          C_R: begin
            if (grant[b]) begin
              if (step[b] != 2'd0 && !count_half[b]) begin
                count_half[b] <= 1'b1;
              end else begin
                count_half[b] <= 1'b0;
                count_part[b] <= !count_part[b];
                if (count_part[b]) begin
                  count_col[b] <= next_col[b];
                  if (count_col[b] == 2'd3) begin
                    state[b] <= C_DOWN;
                  end
                end
              end
            end
          end
          C_DOWN: begin
            if (grant[b]) begin
              chain[b] <= P_WAIT;
              chain_step[b] <= step[b] + 2'd1;
              chain_wait[b] <= 3'd4;
              count_col[b] <= step[b] + 2'd1;
              count_part[b] <= 1'b0;
              count_half[b] <= 1'b0;
              state[b] <= C_U;
            end
          end
          C_U: begin
            if (grant[b]) begin
              if (!count_half[b]) begin
                count_half[b] <= 1'b1;
              end else begin
                count_half[b] <= 1'b0;
                count_part[b] <= !count_part[b];
                if (count_part[b]) begin
                  count_col[b] <= next_col[b];
                  if (count_col[b] == 2'd3) begin
                    step[b] <= step[b] + 2'd1;
                    state[b] <= step[b] == 2'd2 ? C_WAIT_ROOT : C_WAIT_INV;
                  end
                end
              end
            end
          end
          C_WAIT_ROOT: begin
            if (chain[b] == P_DIV || chain[b] == P_INV || chain[b] == P_READY) begin
              state[b] <= C_TAU;
            end
          end
          C_TAU: begin
            if (grant[b]) begin
              count_col[b] <= 2'd0;
              state[b] <= C_MU_EARLY;
            end
          end
          C_MU_EARLY: begin
            if (grant[b]) begin
              count_col[b] <= next_col[b];
              if (count_col[b] == 2'd2) begin
                state[b] <= C_WAIT_INV;
              end
            end
          end
          C_TAIL: begin
            if (wait_count[b] == 2'd0 && inv_rho_known[b]) begin
              state[b] <= split[b] != 3'd0 ? C_DONE : C_MU_LAST;
            end
          end
          C_MU_LAST: begin
            if (grant[b]) begin
              count_row[b] <= 2'd0;
              count_col[b] <= 2'd0;
              count_part[b] <= 1'b0;
              state[b] <= C_T;
            end
          end
          C_T: begin
            if (grant[b]) begin
              count_part[b] <= !count_part[b];
              if (count_part[b]) begin
                count_col[b] <= next_col[b];
                if (count_col[b] == 2'd3) begin
                  count_row[b] <= count_row[b] + 2'd1;
                  count_col[b] <= count_row[b] + 2'd1;
                  if (count_row[b] == 2'd3) begin
                    count_row[b] <= 2'd0;
                    wait_count[b] <= 2'd3;
                    state[b] <= C_G1;
                  end
                end
              end
            end
          end
          C_G1: begin
            if (grant[b]) begin
              count_row[b] <= count_row[b] + 2'd1;
              if (count_row[b] == 2'd3) begin
                count_part[b] <= 1'b0;
                wait_count[b] <= 2'd3;
                state[b] <= C_G2;
              end
            end
          end
          C_G2: begin
            if (grant[b]) begin
              count_part[b] <= !count_part[b];
              if (count_part[b]) begin
                count_row[b] <= count_row[b] + 2'd1;
                if (count_row[b] == 2'd3) begin
                  wait_count[b] <= 2'd3;
                  state[b] <= C_WAIT_END;
                end
              end
            end
          end
          C_WAIT_END: begin
            if (wait_count[b] == 2'd0 && tail_done == 4'd8) begin
              state[b] <= C_DONE;
            end
          end
          C_DONE: begin
            if (oldest[b] && ent_ready) begin
              state[b] <= C_IDLE;
              chain[b] <= P_IDLE;
              slot_old <= !slot_old;
            end
          end
          default: begin
            state[b] <= C_IDLE;
          end
        endcase
      end

      // tail divisions
      if (at_write.op == OP_MU && at_write.last) begin
        mu_ready <= 1'b1;
      end
      if (div_start && (div_kind == DIV_SCALE || div_kind == DIV_LAMBDA)) begin
        tail_issued <= tail_issued + 4'd1;
        tail_busy <= 1'b1;
      end
      if (div_done && (owner_kind == DIV_SCALE || owner_kind == DIV_LAMBDA)) begin
        tail_done <= tail_done + 4'd1;
        tail_busy <= 1'b0;
      end
      if (ent_valid && ent_ready) begin
        mu_ready <= 1'b0;
        tail_issued <= 4'd0;
        tail_done <= 4'd0;
      end
    end
  end

  // slot writes
  always_ff @(posedge clk) begin
    // take
    if (take) begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          upper_re[take_slot][r][c] <= {{2{estimate_h[24 * (4 * r + c) + 11]}}, estimate_h[24 * (4 * r + c) +: 12], 2'b00};
          upper_im[take_slot][r][c] <= {{2{estimate_h[24 * (4 * r + c) + 23]}}, estimate_h[24 * (4 * r + c) + 12 +: 12], 2'b00};
          lower_re[take_slot][r][c] <= 16'sd0;
          lower_im[take_slot][r][c] <= 16'sd0;
        end
        perm[take_slot][r] <= 2'(r);
      end
      nu[take_slot] <= estimate_nu;
      modulation[take_slot] <= estimate_mod;
    end

    // rho, rho^2 and the lower diagonal
    if (sqrt_done && sqrt_rho) begin
      rho[sqrt_owner] <= sqrt_root == 16'd0 ? 12'd1 : sqrt_root[11:0];
      rho_square[sqrt_owner] <= sqrt_root == 16'd0 ? 25'd1 : {1'b0, nu[sqrt_owner], 8'd0} - 25'(sqrt_remainder);
      for (int c = 0; c < 4; c++) begin
        lower_re[sqrt_owner][c][c] <= sqrt_root == 16'd0 ? 16'sd1 : 16'(sqrt_root[11:0]);
      end
    end

    // pivot, diagonal of R, reciprocal, 1/rho
    for (int b = 0; b < 2; b++) begin
      if (sqrt_grant[b]) begin
        pivot[b] <= best[b];
      end
    end
    if (sqrt_done && !sqrt_rho) begin
      rdiag[sqrt_owner][chain_step[sqrt_owner]] <= sqrt_root;
    end
    if (div_done && owner_kind == DIV_RECIP) begin
      inv[owner_slot] <= div_quotient;
    end
    if (div_done && owner_kind == DIV_RHO) begin
      inv_rho[owner_slot] <= div_quotient;
    end

    // pivot swap, at the issue of the first q of the step
    for (int b = 0; b < 2; b++) begin
      if (grant[b] && state[b] == C_QU && pivot[b] != step[b]) begin
        for (int r = 0; r < 4; r++) begin
          upper_re[b][r][step[b]] <= upper_re[b][r][pivot[b]];
          upper_im[b][r][step[b]] <= upper_im[b][r][pivot[b]];
          upper_re[b][r][pivot[b]] <= upper_re[b][r][step[b]];
          upper_im[b][r][pivot[b]] <= upper_im[b][r][step[b]];
          if (2'(r) < step[b]) begin
            lower_re[b][r][step[b]] <= lower_view_re[b][r][pivot[b]];
            lower_im[b][r][step[b]] <= lower_view_im[b][r][pivot[b]];
            lower_re[b][r][pivot[b]] <= lower_view_re[b][r][step[b]];
            lower_im[b][r][pivot[b]] <= lower_view_im[b][r][step[b]];
            roff_re[b][r][step[b]] <= roff_view_re[b][r][pivot[b]];
            roff_im[b][r][step[b]] <= roff_view_im[b][r][pivot[b]];
            roff_re[b][r][pivot[b]] <= roff_view_re[b][r][step[b]];
            roff_im[b][r][pivot[b]] <= roff_view_im[b][r][step[b]];
          end
        end
        norm[b][step[b]] <= norm[b][pivot[b]];
        norm[b][pivot[b]] <= norm[b][step[b]];
        perm[b][step[b]] <= perm[b][pivot[b]];
        perm[b][pivot[b]] <= perm[b][step[b]];
      end
    end

    // lane writeback
    case (at_write.op)
      OP_QU: begin
        for (int l = 0; l < 4; l++) begin
          upper_re[at_write.slot][l][at_write.step] <= lane_round12_re[l];
          upper_im[at_write.slot][l][at_write.step] <= lane_round12_im[l];
        end
      end
      OP_QL: begin
        for (int l = 0; l < 4; l++) begin
          if (at_write.lanes[l]) begin
            lower_re[at_write.slot][l][at_write.step] <= lane_round12_re[l];
            lower_im[at_write.slot][l][at_write.step] <= lane_round12_im[l];
          end
        end
      end
      OP_DOWN: begin
        for (int l = 0; l < 4; l++) begin
          if (at_write.lanes[l]) begin
            norm[at_write.slot][at_write.step + 2'd1 + 2'(l)] <= lane_norm_left[l];
          end
        end
      end
      OP_UU: begin
        for (int l = 0; l < 4; l++) begin
          if (at_write.part) begin
            upper_im[at_write.slot][l][at_write.col] <= lane_update[l];
          end else begin
            upper_re[at_write.slot][l][at_write.col] <= lane_update[l];
          end
        end
      end
      OP_UL: begin
        for (int l = 0; l < 4; l++) begin
          if (at_write.lanes[l]) begin
            if (at_write.part) begin
              lower_im[at_write.slot][l][at_write.col] <= lane_update[l];
            end else begin
              lower_re[at_write.slot][l][at_write.col] <= lane_update[l];
            end
          end
        end
      end
      OP_TAU: begin
        split[at_write.slot] <= split_next;
      end
      default: begin
      end
    endcase

    // central writes
    if (at_central.op == OP_NORM) begin
      norm[at_central.slot][at_central.col] <= central_sum[31:0];
    end
    if (at_central.op == OP_RU) begin
      if (at_central.part) begin
        roff_im[at_central.slot][at_central.step][at_central.col] <= round12_sat16(central_sum);
      end else begin
        roff_re[at_central.slot][at_central.step][at_central.col] <= round12_sat16(central_sum);
      end
    end
  end

  // tail writes
  always_ff @(posedge clk) begin
    case (at_write.op)
      OP_MU: begin
        if (at_write.last) begin
          for (int l = 0; l < 4; l++) begin
            mu[l] <= lane_mu[l];
          end
        end
      end
      OP_T: begin
        if (at_write.last) begin
          for (int l = 0; l < 4; l++) begin
            if (at_write.part) begin
              filter_im[perm[at_write.slot][at_write.row]][l] <= 24'(lane_round12_re[l]);
            end else begin
              filter_re[perm[at_write.slot][at_write.row]][l] <= 24'(lane_round12_re[l]);
            end
          end
        end
      end
      OP_G1: begin
        for (int l = 0; l < 4; l++) begin
          filter_re[at_write.row][l] <= lane_shift12_re[l];
          filter_im[at_write.row][l] <= lane_shift12_im[l];
        end
      end
      OP_G2: begin
        for (int l = 0; l < 4; l++) begin
          if (at_write.part) begin
            filter_im[at_write.row][l] <= 24'(lane_round16[l]);
          end else begin
            filter_re[at_write.row][l] <= 24'(lane_round16[l]);
          end
        end
      end
      default: begin
      end
    endcase

    // The scales and lambdas go to the layer of their sorted row.
    if (div_done && owner_kind == DIV_SCALE) begin
      scale[perm[owner_slot][owner_row]] <= div_quotient;
    end
    if (div_done && owner_kind == DIV_LAMBDA) begin
      lambda_layer[perm[owner_slot][owner_row]] <= div_quotient[7:0];
    end
  end

  // entry
  // The tree weights are rounded from Q1 on the way out. -floor((v + 2) / 4)
  // equals floor((~v + 2) / 4), so the imaginary part rounds ~v.
  function automatic logic [11:0] weight(input logic [15:0] value);
    logic signed [14:0] rounded;
    rounded = 15'(($signed({value[15], value}) + 17'sd2) >>> 2);
    if (rounded > 15'sd2047) begin
      weight = 12'h7ff;
    end else if (rounded < -15'sd2048) begin
      weight = 12'h800;
    end else begin
      weight = rounded[11:0];
    end
  endfunction

  logic       out_slot;
  logic [2:0] out_split;
  logic [7:0] lambda_tree;

  assign out_slot = slot_old;
  assign out_split = split[out_slot];
  assign lambda_tree = inv_rho[out_slot][19:16] != 4'd0 ? 8'hff : inv_rho[out_slot][15:8];

  always_comb begin
    ent_data = '0;
    ent_data[681:680] = modulation[out_slot];
    ent_data[684:682] = out_split;
    for (int i = 0; i < 4; i++) begin
      for (int r = 0; r < 4; r++) begin
        if (out_split != 3'd0) begin
          ent_data[24 * (4 * i + r) +: 12] = weight(upper_re[out_slot][r][i]);
          ent_data[24 * (4 * i + r) + 12 +: 12] = weight(~upper_im[out_slot][r][i]);
        end else begin
          ent_data[24 * (4 * i + r) +: 12] = filter_re[i][r][11:0];
          ent_data[24 * (4 * i + r) + 12 +: 12] = filter_im[i][r][11:0];
        end
      end
    end
    if (out_split != 3'd0) begin
      for (int k = 0; k < 4; k++) begin
        ent_data[384 + 16 * k +: 16] = rdiag[out_slot][k];
        ent_data[640 + 8 * k +: 8] = lambda_tree;
        ent_data[672 + 2 * k +: 2] = perm[out_slot][k];
      end
      ent_data[448 +: 32] = {roff_im[out_slot][0][1], roff_re[out_slot][0][1]};
      ent_data[480 +: 32] = {roff_im[out_slot][0][2], roff_re[out_slot][0][2]};
      ent_data[512 +: 32] = {roff_im[out_slot][0][3], roff_re[out_slot][0][3]};
      ent_data[544 +: 32] = {roff_im[out_slot][1][2], roff_re[out_slot][1][2]};
      ent_data[576 +: 32] = {roff_im[out_slot][1][3], roff_re[out_slot][1][3]};
      ent_data[608 +: 32] = {roff_im[out_slot][2][3], roff_re[out_slot][2][3]};
    end else begin
      for (int i = 0; i < 4; i++) begin
        ent_data[640 + 8 * i +: 8] = lambda_layer[i];
        ent_data[672 + 2 * i +: 2] = 2'(i);
      end
    end
  end

  assign ent_valid = state[slot_old] == C_DONE;

  assign idle = !beat_valid && !estimate_full && !busy[0] && !busy[1] && at_operand.op == OP_NONE
                && at_product.op == OP_NONE && at_combine.op == OP_NONE && at_write.op == OP_NONE
                && at_central.op == OP_NONE && !sqrt_busy && !div_busy;

endmodule
