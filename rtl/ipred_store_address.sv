module ipred_store_address (
  input  logic       left,
  input  logic [1:0] component,
  input  logic [1:0] line,
  input  logic [4:0] row,
  output logic [7:0] address
);

  always_comb begin
    if (left) begin
      case (component)
        2'd0:    address = {2'b00, line, row[3:0]};
        2'd1:    address = {3'b010, line, row[2:0]};
        default: address = {3'b011, line, row[2:0]};
      endcase
    end else begin
      case (component)
        2'd0:    address = {1'b0, line, row};
        2'd1:    address = {2'b10, line, row[3:0]};
        default: address = {2'b11, line, row[3:0]};
      endcase
    end
  end

endmodule
