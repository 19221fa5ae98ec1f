// Register ring node. It stores one 4-byte frame and sends it on, with the
// hop count lowered while done is clear. A frame with done clear and no hops
// left is ours: it is posted to the core through the toggle mailbox and goes
// on with done set, the read data and the status once the answer comes back.
// Bytes that arrive while a frame is held are dropped.
module mdet_ring_node (
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       request_clear_n,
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
  logic            request_next;
  logic            request_armed;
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

  // A local frame is complete: the request toggles.
  assign request_next = request_toggle ^
                        ((state == RECEIVE) & take_byte & (position == 2'd3) & local_access);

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
      request_toggle <= request_next;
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

  // Request to the core. The core's synchronizer samples one flop with no
  // logic after it, so it sees one clean change for each access. The flop
  // takes the toggle's next value, so it changes on the same edge as the
  // toggle. request_clear_n, the ring reset synchronizer's output, sets it
  // and the arm flop at once (QN low), so the request falls as soon as
  // ring_rst_n does, and the core half, which leaves reset on clk long
  // before this node does, never takes the toggle of the last access as a
  // new request. request_clear_n is released right after edge Rr, the last
  // edge at which it is low (at the earliest the second edge after the
  // fall), while rst_n is low for certain only from the third edge after
  // the fall to edge Rr+2. The arm flop keeps the request low on edge Rr+1,
  // rst_n keeps it low on Rr+2, and the toggle, reset on that edge at the
  // latest, keeps it low after it until the next local frame. Both flops hold 0 across the release, so its timing
  // against ring_clk cannot upset them.
  DFFASRHQNx1_ASAP7_75t_L u_request_arm (
    .CLK    (ring_clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (request_clear_n),
    .QN     (request_armed)
  );

  DFFASRHQNx1_ASAP7_75t_L u_request (
    .CLK    (ring_clk),
    .D      (~(request_next & rst_n & request_armed)),
    .RESETN (1'b1),
    .SETN   (request_clear_n),
    .QN     (mb_req_toggle)
  );

  // request held in the frame until the answer
  assign mb_write = frame[1][7];
  assign mb_addr = frame[1][6:0];
  assign mb_wdata = frame[2];

endmodule
