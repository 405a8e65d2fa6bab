// Offset estimator back end: from the projections P(-1), P(0) and P(+1) of one axis it forms the numerator and
// denominator, scales them by the axis gain, and rounds their ratio to 1/64 bin with the shared divider. The
// clamp to half a bin is decided by comparisons before the division, so the divider needs only seven steps.
// Four register stages, each with two-operand adds only, take an axis in the cycles after first, and a new
// axis may enter while the divider still works on the previous one. Each stage has its own clock gate, opened
// by the strobe of the axis that the stage takes, and the first stage's gate opens while an axis waits to enter.
module refine_estimator (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  input  logic signed [33:0] power,
  input  logic signed [33:0] projection_minus,
  input  logic signed [33:0] projection_plus,
  input  logic [1:0]         axis,
  input  logic               first_pending,
  input  logic               first,

  output logic [2:0]         offset_sign,
  output logic [2:0][5:0]    offset_magnitude,
  output logic [2:0][6:0]    offset
);

  localparam logic [1:0] AXIS_DELAY = 2'd0;
  localparam logic [1:0] AXIS_ANGLE = 2'd1;

  localparam logic [1:0] RESULT_DIVIDE = 2'd0;
  localparam logic [1:0] RESULT_ZERO = 2'd1;
  localparam logic [1:0] RESULT_LOW = 2'd2;
  localparam logic [1:0] RESULT_HIGH = 2'd3;

  logic               second;
  logic               third;
  logic               load;
  logic signed [34:0] numerator;
  logic signed [34:0] projection_sum;
  logic [1:0]         axis_first;
  logic signed [49:0] gain_partial;
  logic signed [49:0] gain_rest;
  logic signed [35:0] denominator;
  logic [1:0]         axis_second;
  logic signed [49:0] gain_numerator;
  logic signed [49:0] scaled_denominator;
  logic [34:0]        divisor;
  logic               denominator_positive;
  logic [1:0]         axis_third;
  logic signed [49:0] numerator_wide;
  logic signed [49:0] shift_first;
  logic signed [49:0] shift_second;
  logic signed [49:0] shift_third;
  logic signed [50:0] dividend;
  logic signed [50:0] excess;
  logic [1:0]         result;
  logic               divider_done;
  logic [6:0]         quotient;
  logic [3:0]         divider_tag;
  logic [1:0]         done_axis;
  logic [1:0]         done_result;
  logic signed [6:0]  value;
  logic               first_clk;
  logic               second_clk;
  logic               third_clk;
  logic               offset_clk;

  // Stage strobes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second <= 1'b0;
      third <= 1'b0;
      load <= 1'b0;
    end else begin
      second <= first;
      third <= second;
      load <= third;
    end
  end

  // Stage clock gates
  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_pending),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  clock_gate u_third_gate (
    .clk         (clk),
    .enable      (third),
    .test_enable (scan_en),
    .gated_clk   (third_clk)
  );

  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (divider_done),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  // First stage
  always_ff @(posedge first_clk) begin
    if (first) begin
      numerator <= 35'(projection_minus) - 35'(projection_plus);
      projection_sum <= 35'(projection_minus) + 35'(projection_plus);
      axis_first <= axis;
    end
  end

  // Second stage: the gain G = 16384 - c, with c = 20, 5 and 324, as shifts of the numerator
  assign numerator_wide = 50'(numerator);

  always_comb begin
    case (axis_first)
      AXIS_DELAY: begin
        shift_first = numerator_wide <<< 4;
        shift_second = numerator_wide <<< 2;
        shift_third = 50'sd0;
      end
      AXIS_ANGLE: begin
        shift_first = numerator_wide <<< 2;
        shift_second = numerator_wide;
        shift_third = 50'sd0;
      end
      default: begin
        shift_first = numerator_wide <<< 8;
        shift_second = numerator_wide <<< 6;
        shift_third = numerator_wide <<< 2;
      end
    endcase
  end

  // The second and third stages are read only by the next stage, in the cycle after their strobe
  always_ff @(posedge second_clk) begin
    gain_partial <= (numerator_wide <<< 14) - shift_first;
    gain_rest <= shift_second + shift_third;
    denominator <= (36'(power) <<< 1) - 36'(projection_sum);
    axis_second <= axis_first;
  end

  // Third stage
  always_ff @(posedge third_clk) begin
    gain_numerator <= gain_partial - gain_rest;
    scaled_denominator <= (50'(denominator) <<< 13) + (50'(denominator) <<< 7);
    divisor <= denominator[34:0];
    denominator_positive <= !denominator[35] && denominator != 36'sd0;
    axis_third <= axis_second;
  end

  // Load stage. With dividend = G num + 8320 den, q + 32 = dividend // (256 den), which lies in 0 to 64 unless
  // the dividend is negative or reaches 16640 den.
  assign dividend = 51'(gain_numerator) + 51'(scaled_denominator);
  assign excess = 51'(gain_numerator) - 51'(scaled_denominator);

  always_comb begin
    if (!denominator_positive) begin
      result = RESULT_ZERO;
    end else if (dividend[50]) begin
      result = RESULT_LOW;
    end else if (!excess[50]) begin
      result = RESULT_HIGH;
    end else begin
      result = RESULT_DIVIDE;
    end
  end

  divider #(
    .WIDTH    (35),
    .STEPS    (7),
    .TAG_BITS (4)
  ) u_divider (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .start        (load),
    .remainder_in (dividend[49:15]),
    .dividend_low (dividend[14:8]),
    .divisor_in   (divisor),
    .tag_in       ({axis_third, result}),
    .done         (divider_done),
    .quotient     (quotient),
    .tag          (divider_tag)
  );

  // Offsets in 1/64 bin
  assign done_axis = divider_tag[3:2];
  assign done_result = divider_tag[1:0];

  always_comb begin
    case (done_result)
      RESULT_ZERO: value = 7'sd0;
      RESULT_LOW: value = -7'sd32;
      RESULT_HIGH: value = 7'sd32;
      default: value = $signed(quotient) - 7'sd32;
    endcase
  end

  always_ff @(posedge offset_clk) begin
    if (divider_done) begin
      offset_sign[done_axis] <= value[6];
      offset[done_axis] <= value;
      offset_magnitude[done_axis] <= value[6] ? 6'(-value) : 6'(value);
    end
  end

  // Clock gate enables
  always_ff @(posedge clk) begin : clock_gate_check
    static logic reset_seen = 1'b0;

    if (!reset_n) begin
      reset_seen <= 1'b1;
    end else begin
      assert (!(reset_seen && first && !u_first_gate.enable))
      else $error("first stage loaded with the first stage gate closed");
    end
  end

endmodule
