// Frame dispatcher. A frame is decided and registered in one cycle. In the
// next it pops the head vector, reads the head matrix entry and signals the
// rotation, which takes both one cycle later. Frames start at least 8 cycles
// apart, and only while the LLR buffer has room for every beat already
// promised plus four more for the new frame.
module mdet_dispatch (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          vec_valid,
  input  logic [112:0]  vec_data,
  output logic          vec_pop,
  input  logic          ent_avail,
  output logic          ent_read,
  output logic          ent_release,
  input  logic [684:0]  ent_data_out,
  input  logic [8:0]    buf_free,
  input  logic          beat_written,
  output logic          rot_start,
  output logic [111:0]  rot_vec,
  output logic [684:0]  rot_entry,
  output logic          idle
);

  logic [2:0]   frame_count;
  logic         pop_q;
  logic         read_q;
  logic         start_q;
  logic         release_q;
  logic [111:0] vector_q;
  logic [8:0]   in_flight;
  logic         room_q;

  // frame start
  // The decision is registered before the pop and the entry read, because
  // vec_valid comes through the vector buffer's bypass and the read goes to
  // macros across the die. Nothing else pops or releases, so the head vector
  // and entry wait for it. The matrix ring has its own copy of the flop. The
  // pop and the read leave rst_n out: the reset clears both flops, and the
  // vector buffer and the ring, in reset in the same cycle, drop them.
  logic frame_free;
  logic launch;
  logic start;

  assign frame_free = frame_count == 3'd0;
  assign launch = vec_valid & ent_avail & frame_free & room_q;
  assign start = pop_q & rst_n;

  assign vec_pop = pop_q;
  assign ent_read = read_q;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= 3'd0;
      pop_q <= 1'b0;
      start_q <= 1'b0;
      release_q <= 1'b0;
    end else begin
      if (launch) begin
        frame_count <= 3'd7;
      end else if (!frame_free) begin
        frame_count <= frame_count - 3'd1;
      end
      pop_q <= launch;
      start_q <= start;
      release_q <= start & vec_data[112];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      vector_q <= vec_data[111:0];
    end
  end

  // hand-off to the rotation, which registers the entry and the vector in the
  // cycle after rot_start
  assign rot_start = start;
  assign rot_vec = vector_q;
  assign rot_entry = ent_data_out;
  assign ent_release = release_q;

  // LLR buffer reservation
  // A frame reserves four beats when it starts, because its modulation is
  // known only when the entry arrives. The beats it will not send (3 - m)
  // are registered from the entry and returned a cycle later, which keeps
  // the macro output off the counter. Each written beat returns one.
  logic [1:0] unused_q;
  logic [8:0] settled;
  logic [8:0] settled_written;
  logic [8:0] kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unused_q <= 2'd0;
    end else begin
      unused_q <= start_q ? ~ent_data_out[681:680] : 2'd0;
    end
  end

  assign settled = in_flight - {7'd0, unused_q};
  assign settled_written = settled - 9'd1;
  assign kept = beat_written ? settled_written : settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 9'd0;
    end else begin
      in_flight <= start ? kept + 9'd4 : kept;
    end
  end

  // room for a worst-case frame
  // The flag is one cycle old. That is safe because a written beat lowers
  // buf_free and in_flight together, and the cycle after a start cannot start
  // anyway. It is refreshed only while the unit's clock gate is open, so that
  // a gated and an ungated run behave alike.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_q <= 1'b1;
    end else if (!idle | vec_valid | beat_written) begin
      room_q <= {1'b0, in_flight} + 10'd4 <= {1'b0, buf_free};
    end
  end

  assign idle = frame_free & ~start_q;

endmodule
