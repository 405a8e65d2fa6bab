// Core reset distribution: bank columns first, spine units a fixed number of cycles later
module reset_release #(
  parameter int RELEASE_CYCLES = 6
) (
  input  logic       clk,
  input  logic       core_reset_n,
  output logic [7:0] bank_reset_n,
  output logic       spine_reset_n
);

  logic                      inner_column_reset_n;
  logic                      outer_column_reset_n;
  logic [RELEASE_CYCLES-1:0] release_delay;

  // Column pipeline
  // The clock and reset enter at the spine centre, so columns 1 and 2 take the first stage and the outer
  // columns 0 and 3 the second.
  always_ff @(posedge clk) begin
    inner_column_reset_n <= core_reset_n;
    outer_column_reset_n <= inner_column_reset_n;
  end

  assign bank_reset_n[0] = outer_column_reset_n;
  assign bank_reset_n[1] = inner_column_reset_n;
  assign bank_reset_n[2] = inner_column_reset_n;
  assign bank_reset_n[3] = outer_column_reset_n;
  assign bank_reset_n[4] = outer_column_reset_n;
  assign bank_reset_n[5] = inner_column_reset_n;
  assign bank_reset_n[6] = inner_column_reset_n;
  assign bank_reset_n[7] = outer_column_reset_n;

  // Spine release
  // Every stage clears at the first edge of a reset, so the spine enters reset with the banks' inner column
  // and leaves it RELEASE_CYCLES edges after the synchronizer, well after the outer column.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      release_delay <= '0;
    end else begin
      release_delay <= {release_delay[RELEASE_CYCLES-2:0], 1'b1};
    end
  end

  assign spine_reset_n = release_delay[RELEASE_CYCLES-1];

endmodule
