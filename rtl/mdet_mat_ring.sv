// Matrix ring. Each 1,024-bit entry is spread over four single-port macros
// (bits 256b+255:256b in macro b), so every access uses all four. The
// preprocessor writes at the tail, and the dispatcher reads and later releases
// the head. A read takes the macros first and the write waits a cycle.
module mdet_mat_ring (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ent_valid,
  input  logic [1023:0] ent_data,
  output logic          ent_ready,
  output logic          ring_full,
  output logic          ent_avail,
  output logic          empty,
  input  logic          ent_read,
  output logic [1023:0] ent_data_out,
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

  // write port
  logic write;

  assign ent_ready = ~full_q & ~ent_read & rst_n;
  assign write = ent_valid & ent_ready;

  // macros
  logic       macro_enable;
  logic [5:0] macro_address;

  assign macro_enable = ent_read | write;
  assign macro_address = ent_read ? read_ptr : write_ptr;

  for (genvar b = 0; b < 4; b++) begin : g_macro
    mdet_sram_64x256 u_macro (
      .clk        (clk),
      .enable     (macro_enable),
      .write      (write),
      .address    (macro_address),
      .write_data (ent_data[256*b+255:256*b]),
      .read_data  (ent_data_out[256*b+255:256*b])
    );
  end

  // pointers and count
  logic [6:0] stored_next;

  assign stored_next = stored_q + {6'd0, write} - {6'd0, ent_release};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 6'd0;
      read_ptr <= 6'd0;
      stored_q <= 7'd0;
      full_q <= 1'b0;
      avail_q <= 1'b0;
      written_q <= 1'b0;
    end else begin
      write_ptr <= write_ptr + {5'd0, write};
      read_ptr <= read_ptr + {5'd0, ent_release};
      stored_q <= stored_next;
      full_q <= stored_next[6];
      avail_q <= stored_next != 7'd0;
      written_q <= write;
    end
  end

  // status
  assign ring_full = full_q;
  assign ent_avail = avail_q;
  assign empty = ~avail_q;
  assign entry_written = written_q;
  assign idle = ~avail_q;

endmodule
