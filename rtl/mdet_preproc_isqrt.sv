// Floor square root of a 32-bit radicand, four root bits per cycle.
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
  logic [1:0]  count;
  logic [31:0] pending;
  logic [17:0] triple;

  // One radix-4 digit. The remainder never exceeds twice the root, so it
  // fits in 18 bits, and triple tracks 3 * root so that the digit-3 trial
  // needs no multiplier.
  function automatic logic [51:0] root_step(
    input logic [17:0] rest,
    input logic [15:0] partial_root,
    input logic [17:0] partial_triple,
    input logic [3:0]  bits
  );
    logic [21:0] widened;
    logic [21:0] trial1;
    logic [21:0] trial2;
    logic [21:0] trial3;
    // Only the sign and the low bits of each difference are used.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [22:0] left1;
    logic [22:0] left2;
    logic [22:0] left3;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0]  digit;
    logic [17:0] next_rest;
    logic [17:0] next_triple;
    widened = {rest, bits};
    trial1 = {3'b000, partial_root, 3'b000} + 22'd1;
    trial2 = {2'b00, partial_root, 4'b0000} + 22'd4;
    trial3 = {1'b0, partial_triple, 3'b000} + 22'd9;
    left1 = {1'b0, widened} - {1'b0, trial1};
    left2 = {1'b0, widened} - {1'b0, trial2};
    left3 = {1'b0, widened} - {1'b0, trial3};
    if (!left3[22]) begin
      digit = 2'd3;
      next_rest = left3[17:0];
    end else if (!left2[22]) begin
      digit = 2'd2;
      next_rest = left2[17:0];
    end else if (!left1[22]) begin
      digit = 2'd1;
      next_rest = left1[17:0];
    end else begin
      digit = 2'd0;
      next_rest = widened[17:0];
    end
    next_triple = {partial_triple[15:0], 2'b00} + {14'd0, digit, 2'b00} - {16'd0, digit};
    root_step = {next_rest, partial_root[13:0], digit, next_triple};
  endfunction

  logic [51:0] first;
  logic [51:0] second;

  assign first = root_step(remainder, root, triple, pending[31:28]);
  assign second = root_step(first[51:34], first[33:18], first[17:0], pending[27:24]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= 2'd0;
      root <= 16'd0;
      remainder <= 18'd0;
      triple <= 18'd0;
      pending <= 32'd0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      count <= 2'd0;
      root <= 16'd0;
      remainder <= 18'd0;
      triple <= 18'd0;
      pending <= radicand;
    end else if (busy) begin
      remainder <= second[51:34];
      root <= second[33:18];
      triple <= second[17:0];
      pending <= {pending[23:0], 8'd0};
      count <= count + 2'd1;
      busy <= count != 2'd3;
      done <= count == 2'd3;
    end else begin
      done <= 1'b0;
    end
  end

endmodule
