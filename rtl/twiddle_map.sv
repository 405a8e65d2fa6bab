// Twiddle index of one lane's stage from the stream position of its word
module twiddle_map
  import gyrfalcon_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic [2:0] pass_index,
  input  logic [9:0] position,
  output logic [9:0] index
);

  logic [9:0] magnitude;
  logic       negate;

  always_comb begin
    magnitude = '0;
    negate = 1'b0;
    if (LANES == 2 && LANE == 0) begin
      case (pass_index)
        3'd0: magnitude = {1'b0, position[1], position[5], position[7], position[8], 5'd0};
        3'd1: magnitude = {1'b0, position[1], position[8], 7'd0};
        3'd3: begin magnitude = {1'b0, position[1], 8'd0}; negate = 1'b1; end
        3'd4: begin magnitude = {1'b0, position[1], position[9], position[5], position[3], position[4], 4'd0}; negate = 1'b1; end
        3'd5: begin magnitude = {1'b0, position[1], position[3], position[4], 6'd0}; negate = 1'b1; end
        3'd6: begin magnitude = {1'b0, position[1], 8'd0}; negate = 1'b1; end
        default: magnitude = '0;
      endcase
    end else if (LANES == 2) begin
      case (pass_index)
        3'd0: magnitude = {1'b0, position[5], position[7], position[8], 6'd0};
        3'd1: magnitude = {1'b0, position[8], 8'd0};
        3'd2: begin magnitude = {1'b0, position[3], position[8], 7'd0}; negate = 1'b1; end
        3'd4: begin magnitude = {1'b0, position[9], position[5], position[3], position[4], 5'd0}; negate = 1'b1; end
        3'd5: begin magnitude = {1'b0, position[3], position[4], 7'd0}; negate = 1'b1; end
        default: magnitude = '0;
      endcase
    end else if (LANE == 0) begin
      case (pass_index)
        3'd0: magnitude = {1'b0, position[1], position[2], position[7], position[8], 5'd0};
        3'd1: magnitude = {1'b0, position[1], 8'd0};
        3'd2: begin magnitude = {1'b0, position[1], 8'd0}; negate = 1'b1; end
        3'd3: begin magnitude = {1'b0, position[1], position[2], position[6], position[4], position[5], 4'd0}; negate = 1'b1; end
        3'd4: begin magnitude = {1'b0, position[1], position[2], 7'd0}; negate = 1'b1; end
        default: magnitude = '0;
      endcase
    end else if (LANE == 1) begin
      case (pass_index)
        3'd0: magnitude = {1'b0, position[2], position[7], position[8], 6'd0};
        3'd3: begin magnitude = {1'b0, position[2], position[6], position[4], position[5], 5'd0}; negate = 1'b1; end
        3'd4: begin magnitude = {1'b0, position[2], 8'd0}; negate = 1'b1; end
        default: magnitude = '0;
      endcase
    end else begin
      case (pass_index)
        3'd0: magnitude = {1'b0, position[7], position[8], 7'd0};
        3'd1: begin magnitude = {1'b0, position[4], position[9], 7'd0}; negate = 1'b1; end
        3'd3: begin magnitude = {1'b0, position[6], position[4], position[5], 6'd0}; negate = 1'b1; end
        default: magnitude = '0;
      endcase
    end
  end

  assign index = negate ? (10'd0 - magnitude) : magnitude;

endmodule
