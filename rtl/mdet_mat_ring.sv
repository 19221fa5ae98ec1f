// Matrix ring. The 685 bits of an entry are spread over four single-port
// macros, so every access uses all four: the west pair holds the weights and
// the block's modes for the rotation and the dispatcher, the east pair the
// tree's fields. The preprocessor writes at the tail, and the dispatcher reads
// and later releases the head. An offered entry is taken one cycle later,
// registered and written on a later cycle; a read takes the macros first and
// the write waits.
module mdet_mat_ring (
  input  logic          clk,
  input  logic          pin_clk,
  input  logic          rst_n,
  input  logic          ent_valid,
  // bits 1023:685 of an entry are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1023:0] ent_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          ent_ready,
  output logic          ring_full,
  output logic          ent_avail,
  output logic          empty,
  input  logic          ent_read,
  output logic [684:0]  ent_data_out,
  input  logic          ent_release,
  output logic          entry_written,
  output logic          idle
);

  logic [5:0] write_ptr;
  logic [5:0] read_ptr;
  logic [6:0] stored_q;
  logic       full_q;
  logic       avail_q;
  logic       written_q;

  // write register
  // An accepted entry waits here and goes into the macros on the next cycle
  // without a read.
  logic         pend_valid;
  logic [684:0] pend_data;
  logic         ready_q;
  logic         accept;
  logic         write;
  logic         pend_next;

  // ent_valid is decoded from the preprocessor's state, so it only sets a
  // flop on the free clock and the entry is taken a cycle later. The
  // preprocessor holds ent_valid until the transfer, so the two flops alone
  // decide it. The ready flag is a flop of its own and leaves rst_n out, so
  // the reset tree stays off the write enables here and in the preprocessor.
  // An offer taken on the first reset edge is lost on both sides.
  logic offered;

  always_ff @(posedge pin_clk) begin
    if (!rst_n) begin
      offered <= 1'b0;
    end else begin
      offered <= ent_valid;
    end
  end

  assign ent_ready = ready_q & offered;
  assign accept = ent_ready;
  assign write = pend_valid & ~ent_read;
  assign pend_next = accept | (pend_valid & ent_read);

  always_ff @(posedge clk) begin
    if (accept) begin
      pend_data <= ent_data[684:0];
    end
  end

  // macros
  // Macro words hold their fields from bit 0 up. The bits above them are
  // written as zeros and never read.
  logic         macro_enable;
  logic [5:0]   macro_address;
  logic [255:0] bank_write [4];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] bank_read [4];
  /* verilator lint_on UNUSEDSIGNAL */

  assign macro_enable = ent_read | write;
  assign macro_address = ent_read ? read_ptr : write_ptr;

  // west pair: weights, modulation and split
  assign bank_write[0] = {59'd0, pend_data[684:680], pend_data[191:0]};
  assign bank_write[1] = {64'd0, pend_data[383:192]};

  // east pair: R, lambda and perm
  assign bank_write[2] = {96'd0, pend_data[543:384]};
  assign bank_write[3] = {120'd0, pend_data[679:544]};

  for (genvar b = 0; b < 4; b++) begin : g_macro
    mdet_sram_64x256 u_macro (
      .clk        (clk),
      .enable     (macro_enable),
      .write      (write),
      .address    (macro_address),
      .write_data (bank_write[b]),
      .read_data  (bank_read[b])
    );
  end

  assign ent_data_out = {bank_read[0][196:192], bank_read[3][135:0], bank_read[2][159:0],
                         bank_read[1][191:0], bank_read[0][191:0]};

  // pointers and count
  // The count includes the entry in the write register, so the ring is full
  // as soon as the 64th entry is accepted. The dispatcher sees only entries
  // that are in the macros.
  logic [6:0] stored_next;

  assign stored_next = stored_q + {6'd0, accept} - {6'd0, ent_release};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 6'd0;
      read_ptr <= 6'd0;
      stored_q <= 7'd0;
      full_q <= 1'b0;
      avail_q <= 1'b0;
      written_q <= 1'b0;
      pend_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      write_ptr <= write_ptr + {5'd0, write};
      read_ptr <= read_ptr + {5'd0, ent_release};
      stored_q <= stored_next;
      full_q <= stored_next[6];
      avail_q <= stored_next != {6'd0, pend_next};
      written_q <= write;
      pend_valid <= pend_next;
      ready_q <= ~stored_next[6] & ~pend_next;
    end
  end

  // status
  assign ring_full = full_q;
  assign ent_avail = avail_q;
  assign empty = ~avail_q;
  assign entry_written = written_q;
  assign idle = ~avail_q & ~pend_valid & ready_q & ~offered;

endmodule
