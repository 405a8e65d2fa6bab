// Core reset distribution whose spine release delay has lost its reset, to show the four-state check failing
module reset_release #(
  parameter int RELEASE_CYCLES = 6
) (
  input  logic       clk,
  input  logic       core_reset_n,
  output logic [7:0] bank_reset_n,
  output logic       spine_reset_n
);

  logic                      column_reset_n;
  logic [RELEASE_CYCLES-1:0] release_delay;

  always_ff @(posedge clk) begin
    column_reset_n <= core_reset_n;
  end

  assign bank_reset_n = {8{column_reset_n}};

  // The clear in reset is missing, so the spine units come out of their first reset unknown
  always_ff @(posedge clk) begin
    release_delay <= {release_delay[RELEASE_CYCLES-2:0], 1'b1};
  end

  assign spine_reset_n = release_delay[RELEASE_CYCLES-1];

endmodule
