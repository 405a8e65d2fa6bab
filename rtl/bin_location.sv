// SRAM word and half of a searched bin
module bin_location
  import gyrfalcon_pkg::*;
(
  input  logic [10:0] bin,
  input  logic [2:0]  bank_id,
  output logic [9:0]  location,
  output logic [5:0]  block,
  output logic        half
);

  logic [1:0] delay;
  logic [5:0] angle;
  logic [2:0] doppler;
  logic [9:0] word;

  assign delay = bin[10:9];
  assign angle = bin[8:3];
  assign doppler = bin[2:0];

  // Bit-reversed axes as left by the last pass
  generate
    if (LANES == 2) begin : g_two
      assign word = {doppler[2], angle[0], angle[1], doppler[1], delay[0], delay[1], angle[2], angle[4], doppler[0], angle[3]};
    end else begin : g_three
      assign word = {delay[1], angle[0], angle[1], doppler[1], delay[0], doppler[2], angle[2], angle[4], doppler[0], angle[3]};
    end
  endgenerate

  assign location = {{bank_id[1:0], 1'b0} - word[9:7], word[6:0]};
  assign block = word[9:4];
  assign half = angle[5];

endmodule
