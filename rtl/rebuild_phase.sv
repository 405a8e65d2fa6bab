// Phase of one path term, as a sine table index, with the path's amplitude delayed to meet it at the lane
module rebuild_phase (
  input  logic               clk,
  input  logic               advance,
  input  logic               term_valid,
  input  logic [31:0]        geometry,
  input  logic [35:0]        amplitude,
  input  logic [5:0]         antenna,
  input  logic [4:0]         subband,
  input  logic [15:0]        target_slot,
  output logic [9:0]         index,
  output logic signed [17:0] alpha_i,
  output logic signed [17:0] alpha_q
);

  // Path fields
  logic [11:0] theta;
  logic [10:0] tau;
  logic [8:0]  nu;
  logic [35:0] alpha_fields;
  logic [5:0]  antenna_fields;
  logic [4:0]  subband_fields;

  always_ff @(posedge clk) begin
    if (advance) begin
      tau <= geometry[31:21];
      theta <= geometry[20:9];
      nu <= geometry[8:0];
      alpha_fields <= term_valid ? amplitude : 36'd0;
      antenna_fields <= antenna;
      subband_fields <= subband;
    end
  end

  // Products, kept modulo the phase range
  logic [11:0] angle_product;
  logic [10:0] delay_product;
  logic [16:0] doppler_product;
  logic [35:0] alpha_product;

  always_ff @(posedge clk) begin
    if (advance) begin
      angle_product <= 12'(antenna_fields * theta);
      delay_product <= 11'(subband_fields * tau);
      doppler_product <= 17'(target_slot * {{8{nu[8]}}, nu});
      alpha_product <= alpha_fields;
    end
  end

  // Phase in 2^-18 turn, rounded to the table's 1/1,024 turn
  logic [17:0] phase;
  logic [17:0] rounded;
  logic [35:0] alpha_index;
  logic [35:0] alpha_table;

  assign phase = {angle_product, 6'd0} - {delay_product, 7'd0} + {doppler_product, 1'b0};
  assign rounded = phase + 18'd128;

  always_ff @(posedge clk) begin
    if (advance) begin
      index <= rounded[17:8];
      alpha_index <= alpha_product;
      alpha_table <= alpha_index;
      alpha_i <= alpha_table[17:0];
      alpha_q <= alpha_table[35:18];
    end
  end

endmodule
