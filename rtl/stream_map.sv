// SRAM word of a pass's stream position
module stream_map
  import gyrfalcon_pkg::*;
(
  input  logic [2:0] pass_index,
  input  logic [9:0] position,
  input  logic [2:0] bank_id,
  output logic [9:0] word,
  output logic [9:0] location
);

  localparam int TURN_PASS = (LANES == 2) ? 3 : 2;

  logic [2:0] region;

  // Stream bits to word bits
  always_comb begin
    word = position;
    if (LANES == 2) begin
      case (pass_index)
        3'd0: word = {position[9], position[8], position[7], position[6], position[1], position[5], position[4], position[0], position[3], position[2]};
        3'd1: word = {position[9], position[8], position[1], position[7], position[6], position[0], position[5], position[4], position[3], position[2]};
        3'd2: word = {position[1], position[0], position[9], position[8], position[7], position[6], position[5], position[4], position[3], position[2]};
        3'd3: word = {position[9], position[8], position[7], position[1], position[6], position[5], position[4], position[3], position[0], position[2]};
        3'd4: word = {position[0], position[1], position[9], position[8], position[7], position[6], position[5], position[4], position[2], position[3]};
        3'd5: word = {position[9], position[8], position[0], position[7], position[6], position[5], position[1], position[4], position[2], position[3]};
        default: word = {position[9], position[8], position[7], position[6], position[5], position[4], position[3], position[1], position[2], position[0]};
      endcase
    end else begin
      case (pass_index)
        3'd0: word = {position[9], position[8], position[7], position[6], position[1], position[2], position[5], position[0], position[4], position[3]};
        3'd1: word = {position[2], position[1], position[0], position[9], position[8], position[7], position[6], position[5], position[4], position[3]};
        3'd2: word = {position[9], position[8], position[7], position[1], position[6], position[2], position[5], position[4], position[0], position[3]};
        3'd3: word = {position[0], position[1], position[2], position[9], position[8], position[7], position[6], position[5], position[3], position[4]};
        default: word = {position[9], position[8], position[7], position[6], position[5], position[4], position[0], position[2], position[3], position[1]};
      endcase
    end
  end

  // Region of the turn: the turn pass rotates by the bank, phase B mirrors around it
  always_comb begin
    if (pass_index < 3'(TURN_PASS)) begin
      region = word[9:7];
    end else if (pass_index == 3'(TURN_PASS)) begin
      region = bank_id + word[9:7];
    end else begin
      region = {bank_id[1:0], 1'b0} - word[9:7];
    end
  end

  assign location = {region, word[6:0]};

endmodule
