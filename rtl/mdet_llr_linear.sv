// Distance difference d1 - d0 of one beat slot for a linear estimate, as a
// magnitude and a sign.
module mdet_llr_linear (
  input  logic [13:0] magnitude,
  input  logic        negative,
  input  logic [1:0]  depth,
  input  logic [1:0]  height,
  output logic [14:0] distance,
  output logic        negate
);

  // fold onto the depth
  // Bit depth d has 2^(m + 1 - d) levels spanning 2^edge in z units, with
  // edge = 11 + m - d (height = m - d). Below the top depth only the distance
  // from the estimate to the nearest odd multiple of 2^edge matters, because
  // the Gray levels of either bit value are symmetric about those points.
  logic [3:0]  edge_index;
  logic [14:0] start;
  logic [14:0] span;
  logic [14:0] low;
  logic [14:0] folded;

  assign edge_index = 4'd11 + 4'(height);
  assign start = {1'b0, magnitude};
  assign span = 15'd1 << edge_index;
  assign low = start & (span - 15'd1);

  always_comb begin
    if (depth == 2'd0) begin
      folded = start;
      negate = negative;
    end else begin
      folded = start[edge_index] ? low : span - low;
      if (depth == 2'd1) begin
        negate = start[edge_index];
      end else begin
        negate = ~(start[edge_index + 4'd1] ^ start[edge_index]);
      end
    end
  end

  // sign-bit difference of the folded PAM
  // Inside the outer level this is the distance rounded down to a multiple
  // of 2048, plus twice the remainder up to 1024. At or past the outer level
  // the same expression gives 2^edge.
  assign distance = {folded[14:11] + 4'(folded[10]), folded[10] ? 11'd0 : {folded[9:0], 1'b0}};

endmodule
