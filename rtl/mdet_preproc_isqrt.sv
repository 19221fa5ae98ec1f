// Floor square root of a 32-bit radicand, four root bits per cycle as two
// radix-4 digits. The trial differences use prefix subtractors, and the
// digit-3 trial of the second digit is chosen among values formed from the
// registered state, so a cycle holds two subtractions in series and no other
// adder.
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
  // 3 * root + 1
  logic [17:0] triple;

  // a - b with a Kogge-Stone carry tree
  function automatic logic [22:0] prefix_sub(input logic [22:0] a, input logic [22:0] b);
    logic [22:0] inverted;
    logic [22:0] half_sum;
    logic [22:0] gen;
    logic [22:0] pro;
    logic [22:0] next_gen;
    logic [22:0] next_pro;
    inverted = ~b;
    half_sum = a ^ inverted;
    gen = a & inverted;
    // carry in of one
    gen[0] = a[0] | inverted[0];
    pro = half_sum;
    for (int d = 1; d < 23; d = 2 * d) begin
      next_gen = gen;
      next_pro = pro;
      for (int i = d; i < 23; i++) begin
        next_gen[i] = gen[i] | (pro[i] & gen[i - d]);
        next_pro[i] = pro[i] & pro[i - d];
      end
      gen = next_gen;
      pro = next_pro;
    end
    prefix_sub = half_sum ^ {gen[21:0], 1'b1};
  endfunction

  // One radix-4 digit. The remainder never exceeds twice the root, so it
  // fits in 18 bits. The trials are 8 R + 1, 16 R + 4 and 24 R + 9.
  function automatic logic [19:0] root_step(
    input logic [17:0] rest,
    input logic [15:0] partial_root,
    input logic [17:0] triple_one,
    input logic [3:0]  bits
  );
    logic [22:0] widened;
    // Only the sign and the low bits of each difference are used.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [22:0] left1;
    logic [22:0] left2;
    logic [22:0] left3;
    /* verilator lint_on UNUSEDSIGNAL */
    widened = {1'b0, rest, bits};
    left1 = prefix_sub(widened, {4'b0000, partial_root, 3'b001});
    left2 = prefix_sub(widened, {3'b000, partial_root, 4'b0100});
    left3 = prefix_sub(widened, {2'b00, triple_one, 3'b001});
    if (!left3[22]) begin
      root_step = {2'd3, left3[17:0]};
    end else if (!left2[22]) begin
      root_step = {2'd2, left2[17:0]};
    end else if (!left1[22]) begin
      root_step = {2'd1, left1[17:0]};
    end else begin
      root_step = {2'd0, widened[17:0]};
    end
  endfunction

  logic [15:0] triple_less;
  logic [15:0] triple_more;
  logic [19:0] first;
  logic [15:0] mid_root;
  logic [17:0] mid_triple;
  logic [19:0] second;
  logic [3:0]  digits;
  logic [3:0]  low_triple;
  logic [17:0] next_triple;

  assign triple_less = triple[15:0] - 16'd1;
  assign triple_more = triple[15:0] + 16'd1;

  assign first = root_step(remainder, root, triple, pending[31:28]);
  assign mid_root = {root[13:0], first[19:18]};

  // 3 (4 R + d) + 1 = 4 (3 R + 1) + 3 d - 3
  always_comb begin
    case (first[19:18])
      2'd0: mid_triple = {triple_less[15:0], 2'b01};
      2'd1: mid_triple = {triple[15:0], 2'b00};
      2'd2: mid_triple = {triple[15:0], 2'b11};
      default: mid_triple = {triple_more[15:0], 2'b10};
    endcase
  end

  assign second = root_step(first[17:0], mid_root, mid_triple, pending[27:24]);

  // 3 (16 R + n) + 1 = 16 (3 R + 1) + 3 n - 15
  assign digits = {first[19:18], second[19:18]};
  assign low_triple = 4'(3 * digits + 1);

  always_comb begin
    if (digits < 4'd5) begin
      next_triple = {triple_less[13:0], low_triple};
    end else if (digits < 4'd11) begin
      next_triple = {triple[13:0], low_triple};
    end else begin
      next_triple = {triple_more[13:0], low_triple};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= 2'd0;
      root <= 16'd0;
      remainder <= 18'd0;
      triple <= 18'd1;
      pending <= 32'd0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      count <= 2'd0;
      root <= 16'd0;
      remainder <= 18'd0;
      triple <= 18'd1;
      pending <= radicand;
    end else if (busy) begin
      remainder <= second[17:0];
      root <= {mid_root[13:0], second[19:18]};
      triple <= next_triple;
      pending <= {pending[23:0], 8'd0};
      count <= count + 2'd1;
      busy <= count != 2'd3;
      done <= count == 2'd3;
    end else begin
      done <= 1'b0;
    end
  end

endmodule
