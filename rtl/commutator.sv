// Delay commutator: pairs the samples of words DELAY stream positions apart
module commutator #(
  parameter int DELAY = 1
) (
  input  logic        clk,
  input  logic        swap,
  input  logic [31:0] in_low,
  input  logic [31:0] in_high,
  output logic [31:0] out_low,
  output logic [31:0] out_high
);

  logic [31:0] upper_delay [DELAY];
  logic [31:0] lower_delay [DELAY];
  logic [31:0] switched_low;

  assign switched_low = swap ? upper_delay[DELAY-1] : in_low;
  assign out_high = swap ? in_low : upper_delay[DELAY-1];
  assign out_low = lower_delay[DELAY-1];

  always_ff @(posedge clk) begin
    upper_delay[0] <= in_high;
    lower_delay[0] <= switched_low;
    for (int i = 1; i < DELAY; i++) begin
      upper_delay[i] <= upper_delay[i-1];
      lower_delay[i] <= lower_delay[i-1];
    end
  end

endmodule
