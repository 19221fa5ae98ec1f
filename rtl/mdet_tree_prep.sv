// Per-pass constants of one context, read from its input slot one stage
// ahead: r_kk for the children, the six weights of the next target and the
// weight of the new symbol. The triples and the estimate are added in stage 3.
module mdet_tree_prep (
  input  logic [255:0]     triangle,
  input  logic [2:0]       split,
  input  logic [2:0]       level,
  output logic [15:0]      diag,
  output logic             search,
  output logic [5:0][15:0] coef,
  output logic [5:0]       negate,
  output logic [15:0]      dcoef
);

  // off-diagonal order (0,1), (0,2), (0,3), (1,2), (1,3), (2,3)
  function automatic logic [2:0] pair_index(input logic [1:0] row, input logic [1:0] column);
    logic [2:0] index;
    case (row)
      2'd0: index = (column == 2'd0) ? 3'd0 : 3'(column) - 3'd1;
      2'd1: index = 3'(column) + 3'd1;
      default: index = 3'd5;
    endcase
    pair_index = index;
  endfunction

  logic [3:0][15:0] diagonal;
  logic [5:0][31:0] off;

  assign diagonal = triangle[63:0];
  assign off = triangle[255:64];

  assign search = {1'b0, level} < {split, 1'b0};

  // children of this level
  logic [1:0] layer;

  assign layer = ~level[2:1];
  assign diag = diagonal[layer];

  // target of the next level
  logic       last;
  logic [2:0] next_level;
  logic [1:0] next_layer;
  logic       next_part;

  assign last = level == 3'd7;
  assign next_level = level + 3'd1;
  assign next_layer = ~next_level[2:1];
  assign next_part = next_level[0];

  // Weights of the decided symbols. Slot t holds sorted layer 1 + t / 2, part
  // t % 2. A slot is zero until its symbol is in the parents' history, which
  // also leaves out the symbol that this pass decides.
  for (genvar t = 0; t < 6; t++) begin : g_slot
    logic [1:0]  column;
    logic        part;
    logic [2:0]  decided_at;
    logic        active;
    logic [31:0] pair;
    logic [15:0] weight;
    logic [15:0] chosen;

    assign column = 2'(1 + t / 2);
    assign part = 1'(t % 2);
    assign decided_at = {~column, part};
    assign active = ~last & (column > next_layer) & (decided_at < level);
    assign pair = off[pair_index(next_layer, column)];
    assign weight = (next_part == part) ? pair[15:0] : pair[31:16];
    assign chosen = active ? weight : 16'd0;
    assign coef[t] = chosen;
    assign negate[t] = ~next_part & part;
  end

  // On a Q level the new symbol enters the next I target with +rQ.
  logic [5:0][15:0] off_q;

  for (genvar t = 0; t < 6; t++) begin : g_quadrature
    assign off_q[t] = off[t][31:16];
  end

  assign dcoef = (level[0] & ~last) ? off_q[pair_index(next_layer, layer)] : 16'd0;

endmodule
