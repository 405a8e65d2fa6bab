// Bin of a sample in the searched buffer, from its stream word and half
module word_bin
  import gyrfalcon_pkg::*;
(
  input  logic [9:0]  word,
  input  logic        half,
  output logic [10:0] bin
);

  generate
    if (LANES == 2) begin : g_two
      assign bin = {word[4], word[5], half, word[2], word[0], word[3], word[7], word[8], word[9], word[6], word[1]};
    end else begin : g_three
      assign bin = {word[9], word[5], half, word[2], word[0], word[3], word[7], word[8], word[4], word[6], word[1]};
    end
  endgenerate

endmodule
