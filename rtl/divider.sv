// Restoring divider, one quotient bit a cycle. The caller gives the dividend as a first partial remainder below
// the divisor and the low bits still to be brought down. The quotient and the tag stay valid for one cycle
// with done, while a new division may already start in that cycle. The data registers are clocked only
// while a division starts or runs.
module divider #(
  parameter int WIDTH = 35,
  parameter int STEPS = 7,
  parameter int TAG_BITS = 4
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  input  logic                start,
  input  logic [WIDTH-1:0]    remainder_in,
  input  logic [STEPS-1:0]    dividend_low,
  input  logic [WIDTH-1:0]    divisor_in,
  input  logic [TAG_BITS-1:0] tag_in,

  output logic                done,
  output logic [STEPS-1:0]    quotient,
  output logic [TAG_BITS-1:0] tag
);

  localparam int COUNT_BITS = $clog2(STEPS + 1);

  logic [WIDTH-1:0]      remainder;
  logic [STEPS-1:0]      low;
  logic [WIDTH-1:0]      divisor;
  logic [TAG_BITS-1:0]   tag_running;
  logic [COUNT_BITS-1:0] count;
  logic [WIDTH:0]        shifted;
  logic [WIDTH+1:0]      trial;
  logic                  fits;
  logic                  last;
  logic                  step_enable;
  logic                  step_clk;

  // Trial subtraction
  assign shifted = {remainder, low[STEPS-1]};
  assign trial = {1'b0, shifted} - {2'b00, divisor};
  assign fits = !trial[WIDTH+1];
  assign last = count == COUNT_BITS'(1);

  // Data clock gate
  assign step_enable = start || count != '0;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (start) begin
      remainder <= remainder_in;
      low <= dividend_low;
      divisor <= divisor_in;
      tag_running <= tag_in;
    end else if (count != '0) begin
      remainder <= fits ? trial[WIDTH-1:0] : shifted[WIDTH-1:0];
      low <= low << 1;
    end
  end

  always_ff @(posedge step_clk) begin
    if (count != '0) begin
      quotient <= {quotient[STEPS-2:0], fits};
    end
  end

  always_ff @(posedge step_clk) begin
    if (last) begin
      tag <= tag_running;
    end
  end

  // Step count and done
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= last;
      if (start) begin
        count <= COUNT_BITS'(STEPS);
      end else if (count != '0) begin
        count <= count - 1'b1;
      end
    end
  end

  // Clock gate enables
  always_ff @(posedge clk) begin : clock_gate_check
    static logic reset_seen = 1'b0;

    if (!reset_n) begin
      reset_seen <= 1'b1;
    end else begin
      assert (!(reset_seen && last && !u_step_gate.enable))
      else $error("tag loaded with the divider step gate closed");
    end
  end

endmodule
