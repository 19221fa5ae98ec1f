// Floor square root of a 32-bit radicand, two root bits per cycle.
module mdet_preproc_isqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] radicand,
  output logic        done,
  output logic [15:0] root,
  output logic [17:0] remainder
);

  logic        busy;
  logic [2:0]  count;
  logic [31:0] pending;
  logic [17:0] partial;
  logic [17:0] triple;

  // digit selection
  logic [21:0] widened;
  logic [21:0] trial1;
  logic [21:0] trial2;
  logic [21:0] trial3;
  logic        fits1;
  logic        fits2;
  logic        fits3;
  // The remainder never exceeds twice the root, so the top bits of the
  // difference are always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  digit;

  assign widened = {remainder, pending[31:28]};
  assign trial1 = {3'b000, root, 3'b000} + 22'd1;
  assign trial2 = {2'b00, root, 4'b0000} + 22'd4;
  assign trial3 = {1'b0, triple, 3'b000} + 22'd9;
  assign fits1 = widened >= trial1;
  assign fits2 = widened >= trial2;
  assign fits3 = widened >= trial3;

  always_comb begin
    if (fits3) begin
      digit = 2'd3;
      difference = widened - trial3;
    end else if (fits2) begin
      digit = 2'd2;
      difference = widened - trial2;
    end else if (fits1) begin
      digit = 2'd1;
      difference = widened - trial1;
    end else begin
      digit = 2'd0;
      difference = widened;
    end
  end

  // triple tracks 3 * root, so the digit-3 trial needs no multiplier
  assign partial = {triple[15:0], 2'b00} + {14'd0, digit, 2'b00} - {16'd0, digit};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= 3'd0;
      root <= 16'd0;
      remainder <= 18'd0;
      triple <= 18'd0;
      pending <= 32'd0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      count <= 3'd0;
      root <= 16'd0;
      remainder <= 18'd0;
      triple <= 18'd0;
      pending <= radicand;
    end else if (busy) begin
      root <= {root[13:0], digit};
      remainder <= difference[17:0];
      triple <= partial;
      pending <= {pending[27:0], 4'b0000};
      count <= count + 3'd1;
      busy <= count != 3'd7;
      done <= count == 3'd7;
    end else begin
      done <= 1'b0;
    end
  end

endmodule
