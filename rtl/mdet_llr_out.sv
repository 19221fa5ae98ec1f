// East output stage. The output register drives the pins, and one skid entry
// catches the beat that was pulled while the decoder stalled. The pull is
// decided from flops alone, because llr_ready arrives late in the cycle and
// steers only the hold enables of these two registers. For the same reason the
// sent pulse is worked out one cycle later from the valid flags.
module mdet_llr_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        out_valid,
  input  logic [48:0] out_data,
  output logic        out_take,
  output logic        llr_valid,
  output logic [47:0] llr_data,
  output logic        llr_last,
  input  logic        llr_ready,
  output logic        vector_sent,
  output logic        idle
);

  logic        shown_valid;
  logic [48:0] shown_word;
  logic        skid_valid;
  logic [48:0] skid_word;

  // pull from the LLR buffer
  assign out_take = out_valid & ~skid_valid;

  // output register
  logic load_output;

  assign load_output = ~shown_valid | llr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shown_valid <= 1'b0;
    end else if (load_output) begin
      shown_valid <= skid_valid | out_take;
    end
  end

  always_ff @(posedge clk) begin
    if (load_output & (skid_valid | out_take)) begin
      shown_word <= skid_valid ? skid_word : out_data;
    end
  end

  // skid entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= ~llr_ready & (skid_valid | shown_valid & out_take);
    end
  end

  always_ff @(posedge clk) begin
    if (out_take) begin
      skid_word <= out_data;
    end
  end

  assign llr_valid = shown_valid & rst_n;
  assign llr_data = shown_word[47:0];
  // The output word has no reset, so llr_last is qualified by the valid flop
  // to leave no unknown on the pin after reset.
  assign llr_last = shown_word[48] & shown_valid;

  // sent pulse
  // A beat left in the last cycle if the entry behind it has moved up. With
  // a beat queued behind it (skid entry or pull) the skid entry is now empty,
  // and without one the output register is.
  logic was_valid;
  logic was_last;
  logic was_queued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      was_valid <= 1'b0;
      was_queued <= 1'b0;
    end else begin
      was_valid <= shown_valid;
      was_queued <= skid_valid | out_take;
    end
  end

  always_ff @(posedge clk) begin
    if (shown_valid) begin
      was_last <= shown_word[48];
    end
  end

  assign vector_sent = was_valid & was_last & (was_queued ? ~skid_valid : ~shown_valid);

  assign idle = ~shown_valid & ~was_valid;

endmodule
