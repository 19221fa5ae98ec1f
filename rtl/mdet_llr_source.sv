// Transmit layer and bit of one beat slot: LLR 8 beat + SLOT of the vector.
module mdet_llr_source #(
  parameter int SLOT = 0
) (
  input  logic [1:0] modulation,
  input  logic [1:0] beat,
  output logic [1:0] layer,
  output logic [2:0] bit_index
);

  logic [4:0] index;

  assign index = {beat, 3'(SLOT)};

  always_comb begin
    case (modulation)
      2'd0: begin
        layer = index[2:1];
        bit_index = {2'b00, index[0]};
      end
      2'd1: begin
        layer = index[3:2];
        bit_index = {1'b0, index[1:0]};
      end
      2'd2: begin
        if (index < 5'd6) begin
          layer = 2'd0;
          bit_index = index[2:0];
        end else if (index < 5'd12) begin
          layer = 2'd1;
          bit_index = 3'(index - 5'd6);
        end else if (index < 5'd18) begin
          layer = 2'd2;
          bit_index = 3'(index - 5'd12);
        end else begin
          layer = 2'd3;
          bit_index = 3'(index - 5'd18);
        end
      end
      default: begin
        layer = index[4:3];
        bit_index = index[2:0];
      end
    endcase
  end

endmodule
