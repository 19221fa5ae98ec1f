// Vector buffer. An accepted symbol lands in the input register and moves on
// to the head register when nothing older is stored, or else to one of four
// single-port banks (vector n to bank n mod 4). The head register is refilled
// from the banks, and while the buffer is empty the dispatcher sees the input
// register directly. A write that meets the head refill on its bank steps
// into a holding register and goes in on the next cycle, so the input never
// stalls and sym_ready falls only when 1,025 vectors are stored.
module mdet_vec_buf (
  input  logic         clk,
  input  logic         pin_clk,
  input  logic         rst_n,
  input  logic         sym_valid,
  // bits 127:113 of a symbol beat are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] sym_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         sym_ready,
  output logic         vec_valid,
  output logic [112:0] vec_data,
  input  logic         vec_pop,
  output logic         empty,
  output logic         idle
);

  // input register
  logic         in_valid;
  logic [112:0] in_data;
  logic         ready_q;

  // holding register for a write that lost its bank
  logic         hold_valid;
  logic [112:0] hold_data;
  logic [3:0]   hold_bank;

  // head register and refill
  logic         head_valid;
  logic [112:0] head_data;
  logic         fetch_valid;
  logic [1:0]   fetch_bank;

  // bank pointers, one wrap bit above the 10-bit vector index
  logic [10:0]  write_ptr;
  logic [10:0]  read_ptr;
  logic         banks_empty_q;

  // vectors held outside the input register
  logic [10:0]  stored_q;

  // The register sits right at the pins, so sym_valid only steers its load.
  // It runs on the free clock, which keeps the port off the clock-gate enable;
  // the rest of the unit wakes up once in_valid is set.
  assign sym_ready = ready_q & rst_n;

  always_ff @(posedge pin_clk) begin
    if (sym_valid) begin
      in_data <= sym_data[112:0];
    end
  end

  always_ff @(posedge pin_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= sym_valid & sym_ready;
    end
  end

  // head of the queue
  logic back_empty;
  logic bypass;

  assign back_empty = banks_empty_q & ~hold_valid & ~fetch_valid;
  assign bypass = in_valid & back_empty & ~head_valid;

  assign vec_valid = head_valid | bypass;
  assign vec_data = head_valid ? head_data : in_data;

  // routing of the input register
  logic         to_head;
  logic         in_wants_bank;
  logic         bank_read;
  logic [1:0]   read_bank;
  logic [9:0]   in_ptr;
  logic [1:0]   in_bank;
  logic         conflict;
  logic         in_write;
  logic         to_hold;

  assign to_head = bypass & ~vec_pop;
  assign in_wants_bank = in_valid & (~back_empty | head_valid);

  assign bank_read = ~head_valid & ~fetch_valid & ~hold_valid & ~banks_empty_q;
  assign read_bank = read_ptr[1:0];

  // the holding register is older, so the input register writes one slot later
  assign in_ptr = hold_valid ? write_ptr[9:0] + 10'd1 : write_ptr[9:0];
  assign in_bank = in_ptr[1:0];

  assign conflict = bank_read & (read_bank == in_bank);
  assign in_write = in_wants_bank & ~conflict;
  assign to_hold = in_wants_bank & conflict;

  // banks
  logic [127:0] read_data [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic         read_here;
    logic         hold_here;
    logic         in_here;
    logic         bank_enable;
    logic         bank_write;
    logic [7:0]   bank_address;
    logic [112:0] bank_word;

    assign read_here = bank_read & (read_bank == b);
    assign hold_here = hold_bank[b];
    assign in_here = in_write & (in_bank == b);

    assign bank_enable = read_here | hold_here | in_here;
    assign bank_write = hold_here | in_here;

    assign bank_address = read_here ? read_ptr[9:2] : hold_here ? write_ptr[9:2] : in_ptr[9:2];

    assign bank_word = hold_here ? hold_data : in_data;

    mdet_sram_256x128 u_bank (
      .clk        (clk),
      .enable     (bank_enable),
      .write      (bank_write),
      .address    (bank_address),
      .write_data ({15'd0, bank_word}),
      .read_data  (read_data[b])
    );
  end

  // pointers
  logic [10:0] write_ptr_next;
  logic [10:0] read_ptr_next;

  assign write_ptr_next = write_ptr + {10'd0, hold_valid} + {10'd0, in_write};
  assign read_ptr_next = read_ptr + {10'd0, bank_read};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 11'd0;
      read_ptr <= 11'd0;
      banks_empty_q <= 1'b1;
    end else begin
      write_ptr <= write_ptr_next;
      read_ptr <= read_ptr_next;
      banks_empty_q <= write_ptr_next == read_ptr_next;
    end
  end

  // holding register and refill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      hold_valid <= to_hold;
      fetch_valid <= bank_read;
    end
  end

  // The held vector goes to the slot that it lost, which is the write
  // pointer on the next cycle. A one-hot copy of its bank, zero while the
  // holding register is empty, steers the bank words. The data register
  // copies the input register in every cycle; a held vector is written on the
  // very next cycle, so a later copy cannot overwrite it.
  always_ff @(posedge clk) begin
    hold_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_bank <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        hold_bank[b] <= to_hold & (in_bank == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bank_read) begin
      fetch_bank <= read_bank;
    end
  end

  // head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (fetch_valid | to_head) begin
      head_valid <= 1'b1;
    end else if (vec_pop) begin
      head_valid <= 1'b0;
    end
  end

  // While the head register is empty it takes the input register, valid or
  // not and whether or not the vector is popped at once, so the pop and
  // in_valid stay off its enable.
  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      head_data <= read_data[fetch_bank][112:0];
    end else if (!head_valid) begin
      head_data <= in_data;
    end
  end

  // occupancy and ready
  logic [10:0] stored_plus;
  logic [10:0] stored_minus;
  logic        room_for_two;
  logic        room_for_one;
  logic        ready_if_accept;
  logic        ready_if_none;

  assign stored_plus = stored_q + {10'd0, in_valid};
  assign stored_minus = stored_plus - 11'd1;
  assign room_for_two = stored_plus <= 11'd1023;
  assign room_for_one = stored_plus <= 11'd1024;

  // A pop always leaves room, and sym_valid comes late, so it picks between
  // two values formed from flops.
  assign ready_if_accept = vec_pop | (ready_q ? room_for_two : room_for_one);
  assign ready_if_none = vec_pop | room_for_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_q <= 11'd0;
      ready_q <= 1'b1;
    end else begin
      stored_q <= vec_pop ? stored_minus : stored_plus;
      ready_q <= sym_valid ? ready_if_accept : ready_if_none;
    end
  end

  // status
  assign idle = ~in_valid & ~head_valid & back_empty;
  assign empty = idle;

endmodule
