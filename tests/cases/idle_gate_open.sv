// Bank root clock gate that never closes, to show the idle power measurement failing
module bank_clock_control (
  input  logic clk,
  input  logic scan_en,
  input  logic reset_request,
  input  logic wake,
  output logic enable,
  output logic gated_clk
);

  always_ff @(posedge clk) begin
    enable <= 1'b1;
  end

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule
