// Synchronizer model whose first stage may resolve a late change one edge later, for the register port bench
module sync_bit (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  real window_ns = 0.3;
  real change_time = -1.0e9;
  logic value_before = 1'b0;
  logic value_now = 1'b0;
  logic stage1;
  logic stage2;

  initial
    void'($value$plusargs("sync_window_ns=%f", window_ns));

  always @(data_in) begin
    value_before = value_now;
    value_now = data_in;
    change_time = $realtime;
  end

  // A change less than window_ns before the edge is taken at this edge or the next, at random
  always @(posedge clk) begin
    if ($realtime - change_time <= window_ns && $urandom_range(0, 1) == 1)
      stage1 <= value_before;
    else
      stage1 <= data_in;
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule
