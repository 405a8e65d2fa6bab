// Clock gate wrapper that holds the refine engine's working page gate open, to show the idle power measurement
// failing on one top gate that never closes. Every other gate keeps its enable.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  localparam string HELD_GATE = "u_working_gate";

  logic  held_open = 1'b0;
  string path;

  initial begin
    path = $sformatf("%m");
    for (int index = 0; index + HELD_GATE.len() <= path.len(); index++) begin
      if (path.substr(index, index + HELD_GATE.len() - 1) == HELD_GATE) begin
        held_open = 1'b1;
      end
    end
  end

  ICGx2_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable || held_open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
