// Four-state check that no control output of the top or of a bank is unknown once reset has acted
`timescale 1ns / 1ps

module xcheck_tb;
  import gyrfalcon_pkg::*;

  localparam int RESET_CYCLES = 24;
  localparam int SETTLE_CYCLES = 12;
  localparam int RUN_CYCLES = 400;

  // Design
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic srs_valid = 1'b0;
  logic srs_last = 1'b0;
  logic [127:0] srs_data = '0;
  wire srs_ready;
  wire pred_valid;
  wire pred_last;
  wire [127:0] pred_data;
  logic pred_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [48:0] scan_in = '0;
  wire [48:0] scan_out;

  gyrfalcon dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .srs_valid  (srs_valid),
    .srs_last   (srs_last),
    .srs_data   (srs_data),
    .srs_ready  (srs_ready),
    .pred_valid (pred_valid),
    .pred_last  (pred_last),
    .pred_data  (pred_data),
    .pred_ready (pred_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks, reg_clk at a phase drawn from the seed
  real reg_phase_ns;

  initial begin
    reg_phase_ns = 0.1 + ($urandom % 3900) / 1000.0;
    fork
      forever #(0.678168 / 2.0) clk = ~clk;
      begin
        #(reg_phase_ns);
        forever #2.0 reg_clk = ~reg_clk;
      end
    join_none
  end

  // Outputs under check
  // A control output counts from the first falling edge after the reset has acted, through the reset and a
  // few hundred cycles after its release.
  int cycle = 0;
  bit armed = 1'b0;
  int unknown = 0;
  int checked = 0;

  task automatic expect_known(input string name, input logic value);
    checked++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10)
        $display("cycle %0d: %s is %b", cycle, name, value);
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (armed) begin
      expect_known("srs_ready", srs_ready);
      expect_known("pred_valid", pred_valid);
      expect_known("pred_last", pred_last);
      expect_known("reg_ack", reg_ack);
      for (int p = 0; p < BANKS; p++) begin
        expect_known($sformatf("u_bank%0d.xbi_stop", p), dut.xbi_stop[p]);
        expect_known($sformatf("u_bank%0d.xbo_valid", p), dut.xbo_valid[p]);
      end
    end
  end

  // Both resets, then idle inputs and one register read
  initial begin
    repeat (SETTLE_CYCLES) @(posedge clk);
    armed = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (RUN_CYCLES / 2) @(posedge clk);

    @(negedge reg_clk);
    reg_addr = 12'h000;
    reg_req = 1'b1;
    fork
      begin
        while (reg_ack !== 1'b1)
          @(negedge reg_clk);
        reg_req = 1'b0;
        repeat (RUN_CYCLES) @(posedge clk);
      end
      repeat (RUN_CYCLES / 2) @(posedge clk);
    join_any
    disable fork;

    if (checked == 0 || unknown > 0) begin
      $display("control outputs after reset: %0d unknown in %0d samples, limit 0: FAIL", unknown, checked);
      $fatal(1, "control outputs unknown after reset");
    end
    $display("control outputs after reset: 0 unknown in %0d samples over %0d cycles, limit 0: PASS", checked, cycle);
    $finish;
  end

endmodule
