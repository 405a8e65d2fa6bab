// Shift test of every scan chain of a stitched netlist: a pattern goes in at scan_in and must come out at
// scan_out after exactly the traced number of flops, inverted where the chain inverts.
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 49;
`else
  localparam int CHAINS = 5;
`endif
  localparam int PATTERN_BITS = 128;
  localparam int LONGEST_CHAIN = 8192;
  localparam real PERIOD_NS = 5.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Level under test, functional inputs held still
`ifdef SCAN_TOP
  gyrfalcon dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .reg_clk    (clk),
    .reg_rst_n  (1'b1),
    .srs_valid  (1'b0),
    .srs_last   (1'b0),
    .srs_data   (128'd0),
    .srs_ready  (),
    .pred_valid (),
    .pred_last  (),
    .pred_data  (),
    .pred_ready (1'b0),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (12'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  bank dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .bank_id    (3'd0),
    .fill_valid (1'b0),
    .fill_bank  (3'd0),
    .fill_buf   (1'b0),
    .fill_addr  (9'd0),
    .fill_data  (128'd0),
    .xbi_valid  (1'b0),
    .xbi_data   (64'd0),
    .xbi_src    (4'd0),
    .xbi_kind   (2'd0),
    .xbi_stop   (),
    .xbo_valid  (),
    .xbo_data   (),
    .xbo_dest   (),
    .xbo_kind   (),
    .xbo_stop   (1'b0),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // Both shift clocks come from one source here, since no chain mixes them
  always #(PERIOD_NS / 2.0) clk = ~clk;

  task automatic stop_unmeasured(input string reason);
    $display("scan shift: not run (%s), limit 0 mismatches: FAIL", reason);
    $fatal(1, "scan shift not run");
  endtask

  // Chain table from the netlist: chain, flops, inversion
  int length [CHAINS];
  bit inversion [CHAINS];
  int longest;

  task automatic read_chains(input string path);
    int descriptor;
    int count;
    int chain;
    int flops;
    int inverted;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      stop_unmeasured({"cannot open ", path});
    if ($fscanf(descriptor, "%d", count) != 1 || count != CHAINS)
      stop_unmeasured($sformatf("%s does not list %0d chains", path, CHAINS));
    foreach (length[i])
      length[i] = -1;
    for (int line = 0; line < count; line++) begin
      if ($fscanf(descriptor, "%d %d %d", chain, flops, inverted) != 3 || chain < 0 || chain >= CHAINS
          || flops < 1 || flops > LONGEST_CHAIN || length[chain] != -1)
        stop_unmeasured($sformatf("%s: cannot read line %0d", path, line + 2));
      length[chain] = flops;
      inversion[chain] = inverted[0];
    end
    $fclose(descriptor);
    longest = 0;
    foreach (length[i])
      longest = length[i] > longest ? length[i] : longest;
  endtask

  // Pattern bit of a chain at a shift, from a per-chain xorshift sequence
  bit history [CHAINS][LONGEST_CHAIN + PATTERN_BITS];
  int unsigned state [CHAINS];

  function automatic bit next_bit(input int chain);
    int unsigned x;
    x = state[chain];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    state[chain] = x;
    return x[7];
  endfunction

  // Shift
  // scan_in changes and scan_out is compared at falling edges. The bit put in before rising edge k leaves the
  // chain's last flop after rising edge k + length - 1, so it is seen at falling edge k + length.
  initial begin
    string path;
    int compared;
    int mismatches;
    int first_bad_chain;
    path = "";
    void'($value$plusargs("chains=%s", path));
    read_chains(path);
    foreach (state[i])
      state[i] = 32'h9E37_79B9 + 32'h0101_0101 * i;

    compared = 0;
    mismatches = 0;
    first_bad_chain = -1;
    for (int shift = 0; shift < longest + PATTERN_BITS; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= length[chain]) begin
          compared++;
          if (scan_out[chain] !== (history[chain][shift - length[chain]] ^ inversion[chain])) begin
            mismatches++;
            if (first_bad_chain < 0)
              first_bad_chain = chain;
          end
        end
        history[chain][shift] = next_bit(chain);
        scan_in[chain] = history[chain][shift];
      end
    end

    if (mismatches > 0) begin
      $display("scan shift: %0d mismatches in %0d bits, first on chain %0d, limit 0: FAIL", mismatches, compared,
               first_bad_chain);
      $fatal(1, "scan shift mismatches");
    end
    $display("scan shift: %0d chains of up to %0d flops, 0 mismatches in %0d bits, limit 0: PASS", CHAINS, longest,
             compared);
    $finish;
  end

endmodule
