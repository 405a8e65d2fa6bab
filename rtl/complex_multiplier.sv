// Complex multiplier, 19-bit A by 16-bit B, exact, in two stages after the operand registers. The first stage
// forms each of the four real products as radix-4 Booth rows, compresses them to a sum and a carry row, and
// inverts the rows of the product that is subtracted (which one depends on the conjugate of B). The second
// stage adds the four rows of each output. The rnd14 constant and the 2 that completes an inverted pair of rows
// ride in free bits of a Booth correction row. The operand and row registers take separate gated clocks, which
// the caller opens in the cycles in which the stage takes an operation.
module complex_multiplier (
  input  logic               operand_clk,
  input  logic               row_clk,

  input  logic signed [18:0] a_re,
  input  logic signed [18:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  input  logic               conjugate,
  input  logic               round,

  output logic signed [36:0] product_re,
  output logic signed [36:0] product_im
);

  localparam int WIDTH = 37;

  typedef logic [1:0][WIDTH-1:0] rows_t;

  logic signed [18:0] a_re_stage;
  logic signed [18:0] a_im_stage;
  logic signed [15:0] b_re_stage;
  logic signed [15:0] b_im_stage;
  logic               conjugate_stage;
  logic               round_stage;

  rows_t              re_re;
  rows_t              im_im;
  rows_t              re_im;
  rows_t              im_re;
  logic [WIDTH-1:0]   negate_re;
  logic [WIDTH-1:0]   negate_im;
  logic [WIDTH-1:0]   constant_re;
  logic [WIDTH-1:0]   constant_im;
  rows_t              sum_re;
  rows_t              sum_im;

  // Three rows into two, carry row shifted up
  function automatic rows_t compress(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y,
                                     input logic [WIDTH-1:0] z);
    rows_t result;
    result[0] = x ^ y ^ z;
    result[1] = ((x & y) | (x & z) | (y & z)) << 1;
    return result;
  endfunction

  // Booth rows carry their sign as an inverted top bit, and this constant takes the place of the sign extensions
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = -(WIDTH'(16'h5555) << 20);

  // Radix-4 Booth rows of a x b plus a constant in bits 1 and 13, reduced to a sum row and a carry row
  function automatic rows_t product_rows(input logic signed [18:0] a, input logic signed [15:0] b,
                                         input logic [WIDTH-1:0] extra);
    logic [8:0][WIDTH-1:0] rows;
    logic [16:0]           b_extended;
    logic [20:0]           magnitude;
    logic                  one;
    logic                  two;
    logic                  negative;
    rows_t                 first;
    rows_t                 second;
    rows_t                 third;
    rows_t                 fourth;
    rows_t                 fifth;
    rows_t                 sixth;
    rows_t                 last;

    b_extended = {b, 1'b0};
    rows[8] = SIGN_CONSTANT | extra;
    for (int k = 0; k < 8; k++) begin
      one = b_extended[2 * k + 1] ^ b_extended[2 * k];
      two = (b_extended[2 * k + 2] && !b_extended[2 * k + 1] && !b_extended[2 * k])
            || (!b_extended[2 * k + 2] && b_extended[2 * k + 1] && b_extended[2 * k]);
      negative = b_extended[2 * k + 2];
      magnitude = (one ? 21'(a) : two ? 21'(a) <<< 1 : 21'd0) ^ {21{negative}};
      rows[k] = WIDTH'({!magnitude[20], magnitude[19:0]}) << (2 * k);
      rows[8][2 * k] = negative;
    end

    first = compress(rows[0], rows[1], rows[2]);
    second = compress(rows[3], rows[4], rows[5]);
    third = compress(rows[6], rows[7], rows[8]);
    fourth = compress(first[0], first[1], second[0]);
    fifth = compress(second[1], third[0], third[1]);
    sixth = compress(fourth[0], fourth[1], fifth[0]);
    last = compress(sixth[0], sixth[1], fifth[1]);
    return last;
  endfunction

  // Operand registers
  always_ff @(posedge operand_clk) begin
    a_re_stage <= a_re;
    a_im_stage <= a_im;
    b_re_stage <= b_re;
    b_im_stage <= b_im;
    conjugate_stage <= conjugate;
    round_stage <= round;
  end

  // Product rows: re = re_re - im_im and im = re_im + im_re, with the signs of im_im and re_im swapped for a
  // conjugate B
  assign negate_re = {WIDTH{!conjugate_stage}};
  assign negate_im = {WIDTH{conjugate_stage}};
  assign constant_re = {23'd0, round_stage, 11'd0, !conjugate_stage, 1'b0};
  assign constant_im = {23'd0, round_stage, 11'd0, conjugate_stage, 1'b0};

  always_ff @(posedge row_clk) begin
    re_re <= product_rows(a_re_stage, b_re_stage, constant_re);
    im_im <= product_rows(a_im_stage, b_im_stage, '0) ^ {negate_re, negate_re};
    re_im <= product_rows(a_re_stage, b_im_stage, '0) ^ {negate_im, negate_im};
    im_re <= product_rows(a_im_stage, b_re_stage, constant_im);
  end

  // Sums of four rows
  assign sum_re = compress(re_re[0], re_re[1], im_im[0]);
  assign sum_im = compress(re_im[0], re_im[1], im_re[0]);

  assign product_re = sum_re[0] + sum_re[1] + im_im[1];
  assign product_im = sum_im[0] + sum_im[1] + im_re[1];

endmodule
