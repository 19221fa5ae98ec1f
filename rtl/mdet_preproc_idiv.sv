// Floor quotient of a 25-bit dividend by a 16-bit divisor, saturated to 20
// bits (or to 8 bits when short_quotient is set), four quotient bits per cycle
// as two radix-4 digits with prefix subtractors.
module mdet_preproc_idiv (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        short_quotient,
  input  logic [24:0] dividend,
  input  logic [15:0] divisor,
  output logic        done,
  output logic [19:0] quotient
);

  logic        busy;
  logic [2:0]  count;
  logic        last_count;
  logic        overflow;
  logic        short_mode;
  // The dividend bits leave the top of pending as fast as the quotient
  // digits enter at the bottom, so one register holds both.
  logic [19:0] pending;
  logic [15:0] partial;
  logic [17:0] triple;
  logic [15:0] base;

  // start
  logic [4:0]  high_wide;
  logic [16:0] high_short;
  logic        overflow_wide;
  logic        overflow_short;

  assign high_wide = dividend[24:20];
  assign high_short = dividend[24:8];
  assign overflow_wide = {11'd0, high_wide} >= divisor;
  assign overflow_short = high_short >= {1'b0, divisor};

  // a - b with a Kogge-Stone carry tree
  function automatic logic [18:0] prefix_sub(input logic [18:0] a, input logic [18:0] b);
    logic [18:0] inverted;
    logic [18:0] half_sum;
    logic [18:0] gen;
    logic [18:0] pro;
    logic [18:0] next_gen;
    logic [18:0] next_pro;
    inverted = ~b;
    half_sum = a ^ inverted;
    gen = a & inverted;
    // carry in of one
    gen[0] = a[0] | inverted[0];
    pro = half_sum;
    for (int d = 1; d < 19; d = 2 * d) begin
      next_gen = gen;
      next_pro = pro;
      for (int i = d; i < 19; i++) begin
        next_gen[i] = gen[i] | (pro[i] & gen[i - d]);
        next_pro[i] = pro[i] & pro[i - d];
      end
      gen = next_gen;
      pro = next_pro;
    end
    prefix_sub = half_sum ^ {gen[17:0], 1'b1};
  endfunction

  // One radix-4 digit. The partial remainder stays below the divisor, so it
  // fits in 16 bits.
  function automatic logic [17:0] quotient_step(
    input logic [15:0] rest,
    input logic [1:0]  bits,
    input logic [15:0] once,
    input logic [17:0] twice,
    input logic [17:0] thrice
  );
    logic [17:0] widened;
    // Only the sign and the low bits of each difference are used.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [18:0] left1;
    logic [18:0] left2;
    logic [18:0] left3;
    /* verilator lint_on UNUSEDSIGNAL */
    widened = {rest, bits};
    left1 = prefix_sub({1'b0, widened}, {3'b000, once});
    left2 = prefix_sub({1'b0, widened}, {1'b0, twice});
    left3 = prefix_sub({1'b0, widened}, {1'b0, thrice});
    if (!left3[18]) begin
      quotient_step = {2'd3, left3[15:0]};
    end else if (!left2[18]) begin
      quotient_step = {2'd2, left2[15:0]};
    end else if (!left1[18]) begin
      quotient_step = {2'd1, left1[15:0]};
    end else begin
      quotient_step = {2'd0, widened[15:0]};
    end
  endfunction

  logic [17:0] first;
  logic [17:0] second;

  assign first = quotient_step(partial, pending[19:18], base, {1'b0, base, 1'b0}, triple);
  assign second = quotient_step(first[15:0], pending[17:16], base, {1'b0, base, 1'b0}, triple);

  assign last_count = short_mode ? (count == 3'd1) : (count == 3'd4);

  always_comb begin
    if (!overflow) begin
      quotient = pending;
    end else if (short_mode) begin
      quotient = 20'd255;
    end else begin
      quotient = 20'hfffff;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= 3'd0;
      overflow <= 1'b0;
      short_mode <= 1'b0;
      pending <= 20'd0;
      partial <= 16'd0;
      base <= 16'd0;
      triple <= 18'd0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      count <= 3'd0;
      short_mode <= short_quotient;
      overflow <= short_quotient ? overflow_short : overflow_wide;
      pending <= short_quotient ? {dividend[7:0], 12'd0} : dividend[19:0];
      partial <= short_quotient ? dividend[23:8] : {11'd0, high_wide};
      base <= divisor;
      triple <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
    end else if (busy) begin
      partial <= second[15:0];
      pending <= {pending[15:0], first[17:16], second[17:16]};
      count <= count + 3'd1;
      busy <= !last_count;
      done <= last_count;
    end else begin
      done <= 1'b0;
    end
  end

endmodule
