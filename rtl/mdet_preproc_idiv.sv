// Floor quotient of a 25-bit dividend by a 16-bit divisor, saturated to 20
// bits (or to 8 bits when short_quotient is set), two quotient bits per cycle.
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
  logic [3:0]  count;
  logic        last_count;
  logic        overflow;
  logic        short_mode;
  logic [19:0] pending;
  logic [15:0] partial;
  logic [17:0] double;
  logic [17:0] triple;
  logic [15:0] base;
  logic [19:0] digits;

  // start
  logic [4:0]  high_wide;
  logic [16:0] high_short;
  logic        overflow_wide;
  logic        overflow_short;

  assign high_wide = dividend[24:20];
  assign high_short = dividend[24:8];
  assign overflow_wide = {11'd0, high_wide} >= divisor;
  assign overflow_short = high_short >= {1'b0, divisor};

  // digit selection
  logic [17:0] widened;
  // The partial remainder stays below the divisor, so the top bits of the
  // difference are always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  digit;

  assign widened = {partial, pending[19:18]};

  always_comb begin
    if (widened >= triple) begin
      digit = 2'd3;
      difference = widened - triple;
    end else if (widened >= double) begin
      digit = 2'd2;
      difference = widened - double;
    end else if (widened >= {2'b00, base}) begin
      digit = 2'd1;
      difference = widened - {2'b00, base};
    end else begin
      digit = 2'd0;
      difference = widened;
    end
  end

  assign last_count = short_mode ? (count == 4'd3) : (count == 4'd9);

  always_comb begin
    if (!overflow) begin
      quotient = digits;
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
      count <= 4'd0;
      overflow <= 1'b0;
      short_mode <= 1'b0;
      pending <= 20'd0;
      partial <= 16'd0;
      base <= 16'd0;
      double <= 18'd0;
      triple <= 18'd0;
      digits <= 20'd0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      count <= 4'd0;
      short_mode <= short_quotient;
      overflow <= short_quotient ? overflow_short : overflow_wide;
      pending <= short_quotient ? {dividend[7:0], 12'd0} : dividend[19:0];
      partial <= short_quotient ? dividend[23:8] : {11'd0, high_wide};
      base <= divisor;
      double <= {1'b0, divisor, 1'b0};
      triple <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
      digits <= 20'd0;
    end else if (busy) begin
      partial <= difference[15:0];
      pending <= {pending[17:0], 2'b00};
      digits <= {digits[17:0], digit};
      count <= count + 4'd1;
      busy <= !last_count;
      done <= last_count;
    end else begin
      done <= 1'b0;
    end
  end

endmodule
