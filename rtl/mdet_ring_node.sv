// Register ring node. It stores one 4-byte frame and sends it on, with the
// hop count lowered while done is clear. A frame with done clear and no hops
// left is ours: it is posted to the core through the toggle mailbox and goes
// on with done set, the read data and the status once the answer comes back.
// Bytes that arrive while a frame is held are dropped.
module mdet_ring_node (
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,
  output logic       mb_req_toggle,
  output logic       mb_write,
  output logic [6:0] mb_addr,
  output logic [7:0] mb_wdata,
  input  logic       mb_ack_toggle,
  input  logic [7:0] mb_rdata,
  input  logic [1:0] mb_status
);

  typedef enum logic [1:0] {
    RECEIVE,
    ANSWER,
    SEND
  } state_t;

  state_t          state;
  logic            request_toggle;
  logic            in_valid;
  logic [7:0]      in_data;
  logic [3:0][7:0] frame;
  logic [1:0]      position;
  logic            local_access;
  logic            addressed;
  logic [7:0]      header;
  logic            ack_sync;
  logic            answered;
  logic            take_byte;

  // pin registers
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data <= 8'h00;
    end else begin
      in_valid <= ring_in_valid;
      in_data <= ring_in_data;
    end
  end

  // header on the way in
  assign addressed = ~in_data[7] & (in_data[6:0] == 7'd0);
  assign header = (in_data[7] | addressed) ? in_data : in_data - 8'd1;

  // In the first cycle back in RECEIVE the output register still holds
  // byte 3, and the byte in the pin register arrived while the frame was
  // held, so it is dropped.
  assign take_byte = in_valid & ~ring_out_valid;

  // answer
  mdet_sync u_ack_sync (
    .clk      (ring_clk),
    .rst_n    (rst_n),
    .async_in (mb_ack_toggle),
    .sync_out (ack_sync)
  );

  assign answered = (ack_sync == request_toggle);

  // frame store and transmit
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      state <= RECEIVE;
      frame <= '0;
      position <= 2'd0;
      local_access <= 1'b0;
      request_toggle <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'h00;
    end else begin
      case (state)
        RECEIVE: begin
          ring_out_valid <= 1'b0;
          ring_out_data <= 8'h00;
          if (take_byte) begin
            position <= position + 2'd1;
            if (position == 2'd0) begin
              frame[0] <= header;
              local_access <= addressed;
            end else begin
              frame[position] <= in_data;
            end
            if (position == 2'd3) begin
              if (local_access) begin
                request_toggle <= ~request_toggle;
                state <= ANSWER;
              end else begin
                state <= SEND;
              end
            end
          end
        end

        ANSWER: begin
          if (answered) begin
            if (!frame[1][7]) begin
              frame[2] <= mb_rdata;
            end
            frame[3] <= {6'd0, mb_status};
            ring_out_valid <= 1'b1;
            ring_out_data <= {1'b1, frame[0][6:0]};
            position <= 2'd1;
            state <= SEND;
          end
        end

        // SEND
        default: begin
          ring_out_valid <= 1'b1;
          ring_out_data <= frame[position];
          position <= position + 2'd1;
          if (position == 2'd3) begin
            state <= RECEIVE;
          end
        end
      endcase
    end
  end

  // The reset holds the request low until the toggle flop has been cleared,
  // so the gate cannot glitch when the reset is released.
  assign mb_req_toggle = request_toggle & rst_n;

  // request held in the frame until the answer
  assign mb_write = frame[1][7];
  assign mb_addr = frame[1][6:0];
  assign mb_wdata = frame[2];

endmodule
