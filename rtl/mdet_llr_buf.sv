// LLR buffer. Beats are written alternately to two 1R1W register files (beat
// n to file n mod 2, address (n/2) mod 128). Each file's registered read port
// keeps the oldest unread beat of its parity on its output, so the head and
// the beat behind it are both on hand and the output stage can pull one beat
// per cycle. While the buffer is empty a beat goes straight through.
module mdet_llr_buf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic [47:0] beat_data,
  input  logic        beat_last,
  output logic [8:0]  buf_free,
  output logic        empty,
  output logic        out_valid,
  output logic [48:0] out_data,
  input  logic        out_take,
  output logic        idle
);

  logic [7:0] write_ptr;
  logic [7:0] read_ptr;
  logic [8:0] free_q;
  logic [1:0] loaded;

  // head of the queue
  logic        buffer_empty;
  logic        head_file;
  logic [63:0] read_data [2];
  logic [48:0] head_word;

  assign buffer_empty = free_q[8];
  assign head_file = read_ptr[0];
  assign head_word = read_data[head_file][48:0];

  assign out_valid = buffer_empty ? beat_valid : loaded[head_file];
  assign out_data = buffer_empty ? {beat_last, beat_data} : head_word;

  // write and pop
  logic write;
  logic pop;

  assign write = beat_valid & ~(buffer_empty & out_take);
  assign pop = out_take & ~buffer_empty;

  // read ports
  // After this cycle's pop, file f must show beat head + offset, where the
  // offset is 0 for the head's parity and 1 for the other. A file whose beat
  // was popped, or that never got one, reads once that beat was written on an
  // earlier cycle. Both outcomes are formed from flops, and the pop, which
  // arrives late from the output stage, picks one.
  logic [8:0] stored;
  logic [7:0] head_plus_one;
  logic [6:0] pair;
  logic [6:0] pair_plus_one;
  logic [1:0] loaded_next;

  assign stored = 9'd256 - free_q;
  assign head_plus_one = read_ptr + 8'd1;
  assign pair = read_ptr[7:1];
  assign pair_plus_one = pair + 7'd1;

  for (genvar f = 0; f < 2; f++) begin : g_file
    logic       offset_hold;
    logic [6:0] address_hold;
    logic       fetch_hold;
    logic       offset_pop;
    logic [6:0] address_pop;
    logic       keep_pop;
    logic       fetch_pop;
    logic       fetch;
    logic [6:0] address;

    // no pop
    assign offset_hold = read_ptr[0] != 1'(f);
    assign address_hold = offset_hold & read_ptr[0] ? pair_plus_one : pair;
    assign fetch_hold = ~loaded[f] & (stored > {8'd0, offset_hold});

    // pop of the head
    assign offset_pop = head_plus_one[0] != 1'(f);
    assign address_pop = offset_pop & head_plus_one[0] ? pair_plus_one : head_plus_one[7:1];
    assign keep_pop = loaded[f] & (read_ptr[0] != 1'(f));
    assign fetch_pop = ~keep_pop & (stored > {8'd0, offset_pop} + 9'd1);

    assign fetch = pop ? fetch_pop : fetch_hold;
    assign address = pop ? address_pop : address_hold;
    assign loaded_next[f] = pop ? keep_pop | fetch_pop : loaded[f] | fetch_hold;

    mdet_sram_128x64 u_file (
      .clk           (clk),
      .read          (fetch),
      .read_address  (address),
      .read_data     (read_data[f]),
      .write         (write & (write_ptr[0] == 1'(f))),
      .write_address (write_ptr[7:1]),
      .write_data    ({15'd0, beat_last, beat_data})
    );
  end

  // pointers and free count
  logic [7:0] write_ptr_plus_one;
  logic [8:0] free_plus_one;
  logic [8:0] free_minus_one;

  assign write_ptr_plus_one = write_ptr + 8'd1;
  assign free_plus_one = free_q + 9'd1;
  assign free_minus_one = free_q - 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 8'd0;
      read_ptr <= 8'd0;
      free_q <= 9'd256;
      loaded <= 2'b00;
    end else begin
      if (write) begin
        write_ptr <= write_ptr_plus_one;
      end
      if (pop) begin
        read_ptr <= head_plus_one;
      end
      if (pop & ~write) begin
        free_q <= free_plus_one;
      end else if (write & ~pop) begin
        free_q <= free_minus_one;
      end
      loaded <= loaded_next;
    end
  end

  assign buf_free = free_q;
  assign empty = buffer_empty;
  assign idle = buffer_empty;

endmodule
