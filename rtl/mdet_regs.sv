// Register file and the core half of the ring mailbox. The request toggle is
// synchronized to clk, the access is made in the following cycle, and the
// acknowledge toggles with the read data and status held behind it. The
// mailbox runs on the free clock and the ring reset, and it refuses every
// access while the core is in reset. The registers and counters sit behind
// a clock gate of their own and reset with the core.
module mdet_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mailbox_rst_n,
  input  logic        test_enable,
  input  logic        mb_req_toggle,
  input  logic        mb_write,
  input  logic [6:0]  mb_addr,
  input  logic [7:0]  mb_wdata,
  output logic        mb_ack_toggle,
  output logic [7:0]  mb_rdata,
  output logic [1:0]  mb_status,
  output logic [15:0] tau1,
  output logic [15:0] tau2,
  output logic [15:0] tau3,
  output logic        full_tree,
  input  logic        vector_sent,
  input  logic        entry_written,
  input  logic [2:0]  status_bits
);

  // register map
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_VERSION = 7'h01;
  localparam logic [6:0] ADDR_CTRL = 7'h02;
  localparam logic [6:0] ADDR_TAU1_LOW = 7'h04;
  localparam logic [6:0] ADDR_TAU1_HIGH = 7'h05;
  localparam logic [6:0] ADDR_TAU2_LOW = 7'h06;
  localparam logic [6:0] ADDR_TAU2_HIGH = 7'h07;
  localparam logic [6:0] ADDR_TAU3_LOW = 7'h08;
  localparam logic [6:0] ADDR_TAU3_HIGH = 7'h09;
  localparam logic [6:0] ADDR_VECTORS_LOW = 7'h10;
  localparam logic [6:0] ADDR_VECTORS_HIGH = 7'h11;
  localparam logic [6:0] ADDR_BLOCKS_LOW = 7'h12;
  localparam logic [6:0] ADDR_BLOCKS_HIGH = 7'h13;
  localparam logic [6:0] ADDR_STATUS = 7'h14;

  localparam logic [7:0] BLOCK_ID = 8'h4D;
  localparam logic [7:0] REVISION = 8'h01;

  // answer codes
  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd3;

  logic        request_sync;
  logic        pending;
  logic        write_strobe;
  logic        read_strobe;
  logic        regs_clk;
  logic        known;
  logic [7:0]  register_value;
  logic [15:0] vectors;
  logic [15:0] blocks;
  logic [7:0]  vectors_high;
  logic [7:0]  blocks_high;

  // request
  mdet_sync u_request_sync (
    .clk      (clk),
    .rst_n    (mailbox_rst_n),
    .async_in (mb_req_toggle),
    .sync_out (request_sync)
  );

  // The ring reset forces the request toggle low at once, which the
  // synchronizer shows on the same edge as the mailbox reset at the
  // earliest. The mask keeps that edge from being taken as a new access.
  assign pending = (request_sync ^ mb_ack_toggle) & mailbox_rst_n;
  assign write_strobe = pending & mb_write;
  assign read_strobe = pending & ~mb_write;

  // read decode
  always_comb begin
    known = 1'b1;
    case (mb_addr)
      ADDR_ID: register_value = BLOCK_ID;
      ADDR_VERSION: register_value = REVISION;
      ADDR_CTRL: register_value = {7'd0, full_tree};
      ADDR_TAU1_LOW: register_value = tau1[7:0];
      ADDR_TAU1_HIGH: register_value = tau1[15:8];
      ADDR_TAU2_LOW: register_value = tau2[7:0];
      ADDR_TAU2_HIGH: register_value = tau2[15:8];
      ADDR_TAU3_LOW: register_value = tau3[7:0];
      ADDR_TAU3_HIGH: register_value = tau3[15:8];
      ADDR_VECTORS_LOW: register_value = vectors[7:0];
      ADDR_VECTORS_HIGH: register_value = vectors_high;
      ADDR_BLOCKS_LOW: register_value = blocks[7:0];
      ADDR_BLOCKS_HIGH: register_value = blocks_high;
      ADDR_STATUS: register_value = {5'd0, status_bits};
      default: begin
        register_value = 8'h00;
        known = 1'b0;
      end
    endcase
  end

  // answer
  always_ff @(posedge clk) begin
    if (!mailbox_rst_n) begin
      mb_ack_toggle <= 1'b0;
      mb_rdata <= 8'h00;
      mb_status <= 2'd0;
    end else if (pending) begin
      mb_ack_toggle <= request_sync;
      if (!rst_n) begin
        mb_rdata <= 8'h00;
        mb_status <= STATUS_REFUSED;
      end else if (!known) begin
        mb_rdata <= 8'h00;
        mb_status <= STATUS_NO_REGISTER;
      end else begin
        mb_rdata <= register_value;
        mb_status <= STATUS_DONE;
      end
    end
  end

  // register clock
  mdet_clock_gate u_regs_gate (
    .clk         (clk),
    .enable      (pending | vector_sent | entry_written | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (regs_clk)
  );

  // control and thresholds
  always_ff @(posedge regs_clk) begin
    if (!rst_n) begin
      full_tree <= 1'b0;
      tau1 <= 16'h0200;
      tau2 <= 16'h0400;
      tau3 <= 16'h0800;
    end else if (write_strobe) begin
      case (mb_addr)
        ADDR_CTRL: full_tree <= mb_wdata[0];
        ADDR_TAU1_LOW: tau1[7:0] <= mb_wdata;
        ADDR_TAU1_HIGH: tau1[15:8] <= mb_wdata;
        ADDR_TAU2_LOW: tau2[7:0] <= mb_wdata;
        ADDR_TAU2_HIGH: tau2[15:8] <= mb_wdata;
        ADDR_TAU3_LOW: tau3[7:0] <= mb_wdata;
        ADDR_TAU3_HIGH: tau3[15:8] <= mb_wdata;
        default: ;
      endcase
    end
  end

  // counters
  always_ff @(posedge regs_clk) begin
    if (!rst_n) begin
      vectors <= 16'd0;
    end else if (vector_sent) begin
      vectors <= vectors + 16'd1;
    end
  end

  always_ff @(posedge regs_clk) begin
    if (!rst_n) begin
      blocks <= 16'd0;
    end else if (entry_written) begin
      blocks <= blocks + 16'd1;
    end
  end

  // A low-byte read takes the count before this cycle's increment, and the
  // high byte is latched from the same value.
  always_ff @(posedge regs_clk) begin
    if (!rst_n) begin
      vectors_high <= 8'h00;
      blocks_high <= 8'h00;
    end else if (read_strobe) begin
      if (mb_addr == ADDR_VECTORS_LOW) begin
        vectors_high <= vectors[15:8];
      end
      if (mb_addr == ADDR_BLOCKS_LOW) begin
        blocks_high <= blocks[15:8];
      end
    end
  end

endmodule
