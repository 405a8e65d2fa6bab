// Keeps the latest peak report of each bank with a fresh flag and picks the global peak. Each arriving report
// is compared with the seven stored ones at once, and the results update one row and one column of a
// pairwise order matrix, so the winner is known the cycle after the last report arrives. The largest power
// wins, and equal powers go to the smaller bin, which is the smaller linear index. The keys and the matrix
// are clocked only in a report's cycle.
module refine_pick (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        report_valid,
  input  logic [2:0]  report_bank,
  input  logic [31:0] report_power,
  input  logic [13:0] report_bin,

  input  logic [7:0]  clear,
  output logic        all_fresh,
  output logic [13:0] peak_bin
);

  localparam int BANKS = 8;

  logic [45:0] key [BANKS];
  logic [7:0]  fresh;
  logic [45:0] key_in;
  logic [7:0]  above;
  logic [7:0]  beats [BANKS];
  logic [7:0]  winner;
  logic        report_clk;

  // Larger key wins, and the inverted bin breaks ties toward the smaller bin
  assign key_in = {report_power, ~report_bin};

  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      above[j] = key_in > key[j];
    end
  end

  // Stored reports
  clock_gate u_report_gate (
    .clk         (clk),
    .enable      (report_valid),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk) begin
    if (report_valid) begin
      key[report_bank] <= key_in;
    end
  end

  // Fresh flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fresh <= 8'd0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (report_valid && report_bank == b[2:0]) begin
          fresh[b] <= 1'b1;
        end else if (clear[b]) begin
          fresh[b] <= 1'b0;
        end
      end
    end
  end

  assign all_fresh = &fresh;

  // Order matrix: beats[i][j] is set while bank i's key is above bank j's
  always_ff @(posedge report_clk) begin
    if (report_valid) begin
      for (int j = 0; j < BANKS; j++) begin
        if (report_bank != j[2:0]) begin
          beats[report_bank][j] <= above[j];
          beats[j][report_bank] <= !above[j];
        end
      end
    end
  end

  // Winner beats all others
  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      winner[i] = 1'b1;
      for (int j = 0; j < BANKS; j++) begin
        if (i != j) begin
          winner[i] = winner[i] && beats[i][j];
        end
      end
    end
  end

  always_comb begin
    peak_bin = 14'd0;
    for (int i = 0; i < BANKS; i++) begin
      peak_bin = peak_bin | ({14{winner[i]}} & ~key[i][13:0]);
    end
  end

endmodule
