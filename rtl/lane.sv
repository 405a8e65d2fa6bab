// Radix-2 butterfly lane with twiddle rotation. A delay commutator pairs the samples of the lane's stage into one
// word, then the butterfly adds and subtracts, rotates the difference by the twiddle and rounds and saturates both
// outputs. In the rebuild the same multiplier forms one path term, alpha times the sine table entry of its phase.
// The whole lane advances on one enable, which gates its clock. The output word leaves the rounded sums through the
// saturation without a register, and the next lane's commutator or the SRAM request multiplexers take it directly.
module lane #(
  parameter int DELAY = 1
) (
  input  logic               clk,
  input  logic               advance,
  input  logic               scan_en,
  input  logic               rebuild,
  input  logic               bypass,
  input  logic               swap,
  input  logic [63:0]        in_word,
  input  logic [9:0]         twiddle_index,
  input  logic signed [17:0] alpha_i,
  input  logic signed [17:0] alpha_q,
  output logic [63:0]        out_word,
  output logic [3:0]         out_saturated,
  output logic signed [19:0] term_i,
  output logic signed [19:0] term_q
);

  logic lane_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  function automatic logic [16:0] saturate(input logic signed [34:0] value);
    if (value > 35'sd32767) begin
      return {1'b1, 16'h7FFF};
    end else if (value < -35'sd32768) begin
      return {1'b1, 16'h8000};
    end else begin
      return {1'b0, value[15:0]};
    end
  endfunction

  // Commutator
  logic [31:0] pair_low;
  logic [31:0] pair_high;

  commutator #(
    .DELAY (DELAY)
  ) u_commutator (
    .clk      (lane_clk),
    .swap     (swap),
    .in_low   (in_word[31:0]),
    .in_high  (in_word[63:32]),
    .out_low  (pair_low),
    .out_high (pair_high)
  );

  // Sum and difference
  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [17:0] diff_i;
  logic signed [17:0] diff_q;

  assign a_i = pair_low[15:0];
  assign a_q = pair_low[31:16];
  assign b_i = pair_high[15:0];
  assign b_q = pair_high[31:16];

  always_ff @(posedge lane_clk) begin
    if (bypass) begin
      sum_i <= 17'(a_i) + 17'(a_i);
      sum_q <= 17'(a_q) + 17'(a_q);
      diff_i <= 18'(b_i) + 18'(b_i);
      diff_q <= 18'(b_q) + 18'(b_q);
    end else if (rebuild) begin
      sum_i <= '0;
      sum_q <= '0;
      diff_i <= alpha_i;
      diff_q <= alpha_q;
    end else begin
      sum_i <= 17'(a_i) + 17'(b_i);
      sum_q <= 17'(a_q) + 17'(b_q);
      diff_i <= 18'(a_i) - 18'(b_i);
      diff_q <= 18'(a_q) - 18'(b_q);
    end
  end

  // Twiddle fold into the first octant
  logic [1:0] fold_quadrant;
  logic       fold_swap;
  logic [7:0] fold_address;

  always_ff @(posedge lane_clk) begin
    fold_quadrant <= twiddle_index[9:8];
    fold_swap <= twiddle_index[7:0] > 8'd128;
    fold_address <= (twiddle_index[7:0] > 8'd128) ? (8'd0 - twiddle_index[7:0]) : twiddle_index[7:0];
  end

  // Octant table
  logic [14:0] rom_cosine;
  logic [14:0] rom_sine;
  logic [14:0] table_cosine;
  logic [14:0] table_sine;
  logic [1:0]  table_quadrant;

  sine_rom u_rom (
    .address (fold_address),
    .cosine  (rom_cosine),
    .sine    (rom_sine)
  );

  always_ff @(posedge lane_clk) begin
    table_cosine <= fold_swap ? rom_sine : rom_cosine;
    table_sine <= fold_swap ? rom_cosine : rom_sine;
    table_quadrant <= fold_quadrant;
  end

  // Quadrant rotation
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  always_ff @(posedge lane_clk) begin
    case (table_quadrant)
      2'd0: begin
        cosine <= 16'(table_cosine);
        sine <= 16'(table_sine);
      end
      2'd1: begin
        cosine <= -16'(table_sine);
        sine <= 16'(table_cosine);
      end
      2'd2: begin
        cosine <= -16'(table_cosine);
        sine <= -16'(table_sine);
      end
      default: begin
        cosine <= 16'(table_sine);
        sine <= -16'(table_cosine);
      end
    endcase
  end

  // Partial products, and the rounded sum
  logic signed [9:0]  diff_i_high;
  logic signed [8:0]  diff_i_low;
  logic signed [9:0]  diff_q_high;
  logic signed [8:0]  diff_q_low;
  logic signed [25:0] product_ih_c;
  logic signed [24:0] product_il_c;
  logic signed [25:0] product_qh_s;
  logic signed [24:0] product_ql_s;
  logic signed [25:0] product_ih_s;
  logic signed [24:0] product_il_s;
  logic signed [25:0] product_qh_c;
  logic signed [24:0] product_ql_c;
  logic [16:0]        top_i_rounded;
  logic [16:0]        top_q_rounded;
  logic [16:0]        top_i_product;
  logic [16:0]        top_q_product;
  logic               rebuild_product;

  assign diff_i_high = diff_i[17:8];
  assign diff_i_low = {1'b0, diff_i[7:0]};
  assign diff_q_high = diff_q[17:8];
  assign diff_q_low = {1'b0, diff_q[7:0]};
  logic signed [17:0] sum_i_rounding;
  logic signed [17:0] sum_q_rounding;

  assign sum_i_rounding = 18'(sum_i) + 18'sd1;
  assign sum_q_rounding = 18'(sum_q) + 18'sd1;
  assign top_i_rounded = saturate(35'(sum_i_rounding >>> 1));
  assign top_q_rounded = saturate(35'(sum_q_rounding >>> 1));

  always_ff @(posedge lane_clk) begin
    product_ih_c <= diff_i_high * cosine;
    product_il_c <= diff_i_low * cosine;
    product_qh_s <= diff_q_high * sine;
    product_ql_s <= diff_q_low * sine;
    product_ih_s <= diff_i_high * sine;
    product_il_s <= diff_i_low * sine;
    product_qh_c <= diff_q_high * cosine;
    product_ql_c <= diff_q_low * cosine;
    top_i_product <= top_i_rounded;
    top_q_product <= top_q_rounded;
    rebuild_product <= rebuild;
  end

  // Products summed with the rounding constant
  logic signed [34:0] round_constant;
  logic signed [34:0] real_sum;
  logic signed [34:0] imag_sum;
  logic [16:0]        top_i_sum;
  logic [16:0]        top_q_sum;

  assign round_constant = rebuild_product ? 35'sd8192 : 35'sd16384;

  always_ff @(posedge lane_clk) begin
    real_sum <= (35'(product_ih_c) <<< 8) + 35'(product_il_c) - (35'(product_qh_s) <<< 8) - 35'(product_ql_s) + round_constant;
    imag_sum <= (35'(product_ih_s) <<< 8) + 35'(product_il_s) + (35'(product_qh_c) <<< 8) + 35'(product_ql_c) + round_constant;
    top_i_sum <= top_i_product;
    top_q_sum <= top_q_product;
  end

  // Saturated outputs
  logic [16:0] bottom_i;
  logic [16:0] bottom_q;

  assign bottom_i = saturate(real_sum >>> 15);
  assign bottom_q = saturate(imag_sum >>> 15);
  assign out_word = {bottom_q[15:0], bottom_i[15:0], top_q_sum[15:0], top_i_sum[15:0]};
  assign out_saturated = {bottom_q[16], bottom_i[16], top_q_sum[16], top_i_sum[16]};

  always_ff @(posedge lane_clk) begin
    term_i <= 20'(real_sum >>> 14);
    term_q <= 20'(imag_sum >>> 14);
  end

endmodule
