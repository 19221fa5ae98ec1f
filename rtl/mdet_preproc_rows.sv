// The two rows of one lane (upper row and sorted lower row, four physical
// columns, two slots) with one write port and two read ports
module mdet_preproc_rows (
  input  logic                 clk,

  input  logic                 load,
  input  logic                 load_slot,
  input  logic [3:0][31:0]     load_upper,

  input  logic                 write,
  input  logic                 write_slot,
  input  logic                 write_lower,
  input  logic [1:0]           write_col,
  input  logic [1:0]           write_part,
  input  logic [31:0]          write_data,

  input  logic                 x_slot,
  input  logic                 x_lower,
  input  logic [3:0]           x_col,
  output logic [31:0]          x_data,

  input  logic                 y_slot,
  input  logic                 y_lower,
  input  logic [3:0]           y_col,
  output logic [31:0]          y_data,

  input  logic                 out_slot,
  output logic [3:0][31:0]     out_lower
);

  logic [1:0][1:0][3:0][31:0] entry;

  // One source per entry: the lane's writeback, or the take, which loads the
  // upper row from the estimate and clears the lower row.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int r = 0; r < 2; r++) begin
        for (int c = 0; c < 4; c++) begin
          if (load && load_slot == 1'(b)) begin
            entry[b][r][c] <= r == 0 ? load_upper[c] : 32'd0;
          end else if (write && write_slot == 1'(b) && write_lower == 1'(r) && write_col == 2'(c)) begin
            if (write_part[0]) begin
              entry[b][r][c][15:0] <= write_data[15:0];
            end
            if (write_part[1]) begin
              entry[b][r][c][31:16] <= write_data[31:16];
            end
          end
        end
      end
    end
  end

  // reads, one-hot column selects
  always_comb begin
    x_data = '0;
    y_data = '0;
    for (int c = 0; c < 4; c++) begin
      x_data = x_data | ({32{x_col[c]}} & entry[x_slot][x_lower][c]);
      y_data = y_data | ({32{y_col[c]}} & entry[y_slot][y_lower][c]);
    end
  end

  assign out_lower = entry[out_slot][1];

endmodule
