// Arithmetic of one extraction step: offset estimate, amplitude and the 27 cancelled samples, all on one
// pipelined complex multiplier. A fixed schedule issues at most one product a cycle, and holds only where a
// product needs a sample that has not arrived yet. Every product lands in its own destination register, so a
// hold never changes a result. Cancelled samples leave as writes to the sample store, at most one a cycle.
// The data registers sit behind clock gates that follow an operation down the pipeline. While no path is
// being worked on, only the schedule and the valid bits are clocked.
module refine_datapath (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  input  logic               start,
  input  logic [26:0][31:0]  samples,
  input  logic [26:0]        sample_valid,

  output logic               entry_window,
  output logic               entry_valid,
  output logic [2:0][6:0]    offset,
  output logic signed [17:0] amplitude_i,
  output logic signed [17:0] amplitude_q,

  output logic               cancel_valid,
  output logic [4:0]         cancel_position,
  output logic [31:0]        cancel_sample,
  output logic [1:0]         saturations
);

  // Operand sources
  localparam logic [2:0] A_NEIGHBOUR = 3'd0;
  localparam logic [2:0] A_CENTRE = 3'd1;
  localparam logic [2:0] A_ROTATED = 3'd2;
  localparam logic [2:0] A_AMPLITUDE = 3'd3;
  localparam logic [2:0] A_ALPHA = 3'd4;
  localparam logic [2:0] A_FIRST_TERM = 3'd5;
  localparam logic [2:0] A_SECOND_TERM = 3'd6;

  localparam logic [1:0] B_CENTRE = 2'd0;
  localparam logic [1:0] B_ROTATION = 2'd1;
  localparam logic [1:0] B_RECIPROCAL = 2'd2;
  localparam logic [1:0] B_KERNEL = 2'd3;

  // Product destinations
  localparam logic [2:0] D_ROTATED = 3'd0;
  localparam logic [2:0] D_POWER = 3'd1;
  localparam logic [2:0] D_PROJECTION = 3'd2;
  localparam logic [2:0] D_AMPLITUDE = 3'd3;
  localparam logic [2:0] D_ALPHA = 3'd4;
  localparam logic [2:0] D_FIRST_TERM = 3'd5;
  localparam logic [2:0] D_SECOND_TERM = 3'd6;
  localparam logic [2:0] D_THIRD_TERM = 3'd7;

  localparam logic [1:0] AXIS_DELAY = 2'd0;
  localparam logic [1:0] AXIS_ANGLE = 2'd1;
  localparam logic [1:0] AXIS_DOPPLER = 2'd2;

  localparam logic [4:0] CENTRE = 5'd13;

  localparam logic [1:0] SEQUENCE_IDLE = 2'd0;
  localparam logic [1:0] SEQUENCE_ESTIMATE = 2'd1;
  localparam logic [1:0] SEQUENCE_CANCEL = 2'd2;

  typedef struct packed {
    logic       multiply;
    logic [2:0] a_source;
    logic [1:0] b_source;
    logic       conjugate;
    logic       round;
    logic [1:0] axis;
    logic       side;
    logic [1:0] term;
    logic [1:0] neighbour;
    logic [2:0] destination;
    logic [4:0] position;
    logic       needs_sample;
    logic       first;
    logic [1:0] estimate_axis;
    logic       entry;
  } control_t;

  localparam control_t NOP = '0;

  logic [1:0]         sequence_phase;
  logic [5:0]         sequence_step;
  logic [1:0]         sequence_block;
  logic [3:0]         sequence_slot;
  control_t           next_control;
  control_t           control;
  logic               advance;
  logic               issue;

  logic [2:0]         offset_sign;
  logic [2:0][5:0]    offset_magnitude;

  logic signed [15:0] reciprocal_re [4];
  logic signed [15:0] reciprocal_im [4];
  logic signed [15:0] kernel_re [4];
  logic signed [15:0] kernel_im [4];
  logic [1:0]         kernel_neighbour [3];
  logic [3:0]         table_sign;
  logic signed [15:0] table_re;
  logic signed [15:0] table_im;
  logic               table_conjugate;

  logic [31:0]        neighbour_sample;
  logic signed [18:0] operand_a_re;
  logic signed [18:0] operand_a_im;
  logic signed [15:0] operand_b_re;
  logic signed [15:0] operand_b_im;
  logic               operand_conjugate;
  logic signed [36:0] product_re;
  logic signed [36:0] product_im;
  logic signed [18:0] rounded_re;
  logic signed [18:0] rounded_im;

  logic               issued;
  logic [2:0]         issued_destination;
  logic               issued_side;
  logic [1:0]         issued_index;
  logic [4:0]         issued_position;
  logic               landing;
  logic [2:0]         landing_destination;
  logic               landing_side;
  logic [1:0]         landing_index;
  logic [4:0]         landing_position;

  logic signed [18:0] rotated_re [2];
  logic signed [18:0] rotated_im [2];
  logic signed [33:0] power;
  logic signed [33:0] projection [2];
  logic signed [18:0] amplitude_re;
  logic signed [18:0] amplitude_im;
  logic signed [18:0] alpha_raw_re;
  logic signed [18:0] alpha_raw_im;
  logic signed [17:0] alpha_re;
  logic signed [17:0] alpha_im;
  logic signed [18:0] first_term_re [3];
  logic signed [18:0] first_term_im [3];
  logic signed [18:0] second_term_re [3];
  logic signed [18:0] second_term_im [3];

  logic               third_valid;
  logic [4:0]         third_position;
  logic signed [18:0] third_re;
  logic signed [18:0] third_im;
  logic [31:0]        third_sample;
  logic signed [19:0] difference_re;
  logic signed [19:0] difference_im;
  logic               saturated_re;
  logic               saturated_im;

  logic               issue_clk;
  logic               row_clk;
  logic               result_enable;
  logic               result_clk;
  logic               third_enable;
  logic               third_clk;
  logic               sequence_enable;
  logic               sequence_clk;

  function automatic logic [4:0] neighbour_position(input logic [1:0] axis, input logic side);
    case (axis)
      AXIS_DELAY: return side ? 5'd22 : 5'd4;
      AXIS_ANGLE: return side ? 5'd16 : 5'd10;
      default: return side ? 5'd14 : 5'd12;
    endcase
  endfunction

  // Stored sample at a position, zero past the 27th
  function automatic logic [31:0] sample_at(input logic [26:0][31:0] store, input logic [4:0] position);
    logic [31:0] result;
    result = '0;
    for (int p = 0; p < 27; p++) begin
      result = result | (position == 5'(p) ? store[p] : 32'd0);
    end
    return result;
  endfunction

  // Flag at a position, zero past the 27th
  function automatic logic flag_at(input logic [26:0] flags, input logic [4:0] position);
    logic result;
    result = 1'b0;
    for (int p = 0; p < 27; p++) begin
      result = result || (position == 5'(p) && flags[p]);
    end
    return result;
  endfunction

  function automatic logic signed [17:0] saturate18(input logic signed [18:0] value);
    if (value > 19'sd131071) begin
      return 18'sd131071;
    end else if (value < -19'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7FFF;
    end else if (value < -20'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // Estimate schedule. Each axis has Y(-1), Y(+1), P(-1) and P(+1), then enters the estimator, which returns its
  // offset 12 cycles later. P(0) comes once. Each amplitude product follows its axis offset, and the first
  // cancellation terms follow alpha.
  function automatic control_t estimate_control(input logic [5:0] step);
    control_t c;
    c = NOP;
    case (step)
      6'd0, 6'd7, 6'd14: begin
        c.multiply = 1'b1;
        c.a_source = A_NEIGHBOUR;
        c.b_source = B_ROTATION;
        c.round = 1'b1;
        c.axis = step == 6'd0 ? AXIS_DELAY : step == 6'd7 ? AXIS_ANGLE : AXIS_DOPPLER;
        c.destination = D_ROTATED;
        c.position = neighbour_position(c.axis, 1'b0);
        c.needs_sample = 1'b1;
        c.first = step != 6'd0;
        c.estimate_axis = step == 6'd7 ? AXIS_DELAY : AXIS_ANGLE;
      end
      6'd1, 6'd8, 6'd15: begin
        c.multiply = 1'b1;
        c.a_source = A_NEIGHBOUR;
        c.b_source = B_ROTATION;
        c.conjugate = 1'b1;
        c.round = 1'b1;
        c.axis = step == 6'd1 ? AXIS_DELAY : step == 6'd8 ? AXIS_ANGLE : AXIS_DOPPLER;
        c.side = 1'b1;
        c.destination = D_ROTATED;
        c.position = neighbour_position(c.axis, 1'b1);
        c.needs_sample = 1'b1;
      end
      6'd2: begin
        c.multiply = 1'b1;
        c.a_source = A_CENTRE;
        c.b_source = B_CENTRE;
        c.conjugate = 1'b1;
        c.destination = D_POWER;
        c.position = CENTRE;
        c.needs_sample = 1'b1;
      end
      6'd3, 6'd10, 6'd17: begin
        c.multiply = 1'b1;
        c.a_source = A_ROTATED;
        c.b_source = B_CENTRE;
        c.conjugate = 1'b1;
        c.destination = D_PROJECTION;
      end
      6'd4, 6'd11, 6'd18: begin
        c.multiply = 1'b1;
        c.a_source = A_ROTATED;
        c.b_source = B_CENTRE;
        c.conjugate = 1'b1;
        c.side = 1'b1;
        c.destination = D_PROJECTION;
      end
      6'd20: begin
        c.multiply = 1'b1;
        c.a_source = A_CENTRE;
        c.b_source = B_RECIPROCAL;
        c.conjugate = 1'b1;
        c.round = 1'b1;
        c.axis = AXIS_DELAY;
        c.destination = D_AMPLITUDE;
      end
      6'd21: begin
        c.first = 1'b1;
        c.estimate_axis = AXIS_DOPPLER;
      end
      6'd27: begin
        c.multiply = 1'b1;
        c.a_source = A_AMPLITUDE;
        c.b_source = B_RECIPROCAL;
        c.round = 1'b1;
        c.axis = AXIS_ANGLE;
        c.destination = D_AMPLITUDE;
      end
      6'd34: begin
        c.multiply = 1'b1;
        c.a_source = A_AMPLITUDE;
        c.b_source = B_RECIPROCAL;
        c.round = 1'b1;
        c.axis = AXIS_DOPPLER;
        c.destination = D_ALPHA;
      end
      6'd38, 6'd39, 6'd40: begin
        c.multiply = 1'b1;
        c.a_source = A_ALPHA;
        c.b_source = B_KERNEL;
        c.conjugate = 1'b1;
        c.round = 1'b1;
        c.axis = AXIS_DELAY;
        c.neighbour = 2'(step - 6'd38);
        c.term = 2'(step - 6'd38);
        c.destination = D_FIRST_TERM;
        c.entry = step == 6'd38;
      end
      default: begin
      end
    endcase
    return c;
  endfunction

  // Cancellation schedule, for each delay neighbour (block) three second terms and then nine third terms
  function automatic control_t cancel_control(input logic [1:0] block, input logic [3:0] slot);
    control_t c;
    logic [3:0] third;
    c = NOP;
    third = slot - 4'd3;
    c.multiply = 1'b1;
    c.round = 1'b1;
    if (slot < 4'd3) begin
      c.a_source = A_FIRST_TERM;
      c.b_source = B_KERNEL;
      c.axis = AXIS_ANGLE;
      c.term = block;
      c.neighbour = slot[1:0];
      c.destination = D_SECOND_TERM;
    end else begin
      c.a_source = A_SECOND_TERM;
      c.b_source = B_KERNEL;
      c.axis = AXIS_DOPPLER;
      c.term = third < 4'd3 ? 2'd0 : third < 4'd6 ? 2'd1 : 2'd2;
      c.neighbour = third < 4'd3 ? third[1:0] : third < 4'd6 ? 2'(third - 4'd3) : 2'(third - 4'd6);
      c.destination = D_THIRD_TERM;
      c.position = 5'(block) * 5'd9 + 5'(third);
      c.needs_sample = 1'b1;
    end
    return c;
  endfunction

  // Sequencer, one operation ahead of issue
  always_comb begin
    case (sequence_phase)
      SEQUENCE_ESTIMATE: next_control = estimate_control(sequence_step);
      SEQUENCE_CANCEL: next_control = cancel_control(sequence_block, sequence_slot);
      default: next_control = NOP;
    endcase
  end

  assign advance = !control.needs_sample || flag_at(sample_valid, control.position);
  assign issue = advance && control.multiply;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sequence_phase <= SEQUENCE_IDLE;
      sequence_step <= 6'd0;
      sequence_block <= 2'd0;
      sequence_slot <= 4'd0;
      control <= NOP;
    end else if (start) begin
      sequence_phase <= SEQUENCE_ESTIMATE;
      sequence_step <= 6'd0;
      sequence_block <= 2'd0;
      sequence_slot <= 4'd0;
      control <= NOP;
    end else if (advance) begin
      control <= next_control;
      case (sequence_phase)
        SEQUENCE_ESTIMATE: begin
          sequence_step <= sequence_step + 6'd1;
          if (sequence_step == 6'd40) begin
            sequence_phase <= SEQUENCE_CANCEL;
          end
        end
        SEQUENCE_CANCEL: begin
          if (sequence_slot == 4'd11) begin
            sequence_slot <= 4'd0;
            sequence_block <= sequence_block + 2'd1;
            if (sequence_block == 2'd2) begin
              sequence_phase <= SEQUENCE_IDLE;
            end
          end else begin
            sequence_slot <= sequence_slot + 4'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Offset estimator and divider
  refine_estimator u_estimator (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .power            (power),
    .projection_minus (projection[0]),
    .projection_plus  (projection[1]),
    .axis             (control.estimate_axis),
    .first_pending    (control.first),
    .first            (advance && control.first),
    .offset_sign      (offset_sign),
    .offset_magnitude (offset_magnitude),
    .offset           (offset)
  );

  // Operand A
  assign neighbour_sample = samples[neighbour_position(control.axis, control.side)];

  always_comb begin
    case (control.a_source)
      A_NEIGHBOUR: begin
        operand_a_re = 19'($signed(neighbour_sample[15:0]));
        operand_a_im = 19'($signed(neighbour_sample[31:16]));
      end
      A_CENTRE: begin
        operand_a_re = 19'($signed(samples[CENTRE][15:0]));
        operand_a_im = 19'($signed(samples[CENTRE][31:16]));
      end
      A_ROTATED: begin
        operand_a_re = rotated_re[control.side];
        operand_a_im = rotated_im[control.side];
      end
      A_AMPLITUDE: begin
        operand_a_re = amplitude_re;
        operand_a_im = amplitude_im;
      end
      A_ALPHA: begin
        operand_a_re = 19'(alpha_re);
        operand_a_im = 19'(alpha_im);
      end
      A_FIRST_TERM: begin
        case (control.term)
          2'd0: begin
            operand_a_re = first_term_re[0];
            operand_a_im = first_term_im[0];
          end
          2'd1: begin
            operand_a_re = first_term_re[1];
            operand_a_im = first_term_im[1];
          end
          default: begin
            operand_a_re = first_term_re[2];
            operand_a_im = first_term_im[2];
          end
        endcase
      end
      default: begin
        case (control.term)
          2'd0: begin
            operand_a_re = second_term_re[0];
            operand_a_im = second_term_im[0];
          end
          2'd1: begin
            operand_a_re = second_term_re[1];
            operand_a_im = second_term_im[1];
          end
          default: begin
            operand_a_re = second_term_re[2];
            operand_a_im = second_term_im[2];
          end
        endcase
      end
    endcase
  end

  // Table entries, looked up one operation ahead from the offsets so far
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      kernel_neighbour[a] = offset_sign[a] ? 2'd1 - next_control.neighbour : next_control.neighbour - 2'd1;
    end
  end

  reciprocal_rom #(.SIZE(32)) u_reciprocal_delay (
    .offset        (offset_magnitude[0]),
    .reciprocal_re (reciprocal_re[0]),
    .reciprocal_im (reciprocal_im[0])
  );

  reciprocal_rom #(.SIZE(64)) u_reciprocal_angle (
    .offset        (offset_magnitude[1]),
    .reciprocal_re (reciprocal_re[1]),
    .reciprocal_im (reciprocal_im[1])
  );

  reciprocal_rom #(.SIZE(8)) u_reciprocal_doppler (
    .offset        (offset_magnitude[2]),
    .reciprocal_re (reciprocal_re[2]),
    .reciprocal_im (reciprocal_im[2])
  );

  kernel_rom #(.SIZE(32)) u_kernel_delay (
    .neighbour (kernel_neighbour[0]),
    .offset    (offset_magnitude[0]),
    .kernel_re (kernel_re[0]),
    .kernel_im (kernel_im[0])
  );

  kernel_rom #(.SIZE(64)) u_kernel_angle (
    .neighbour (kernel_neighbour[1]),
    .offset    (offset_magnitude[1]),
    .kernel_re (kernel_re[1]),
    .kernel_im (kernel_im[1])
  );

  kernel_rom #(.SIZE(8)) u_kernel_doppler (
    .neighbour (kernel_neighbour[2]),
    .offset    (offset_magnitude[2]),
    .kernel_re (kernel_re[2]),
    .kernel_im (kernel_im[2])
  );

  assign reciprocal_re[3] = 16'sd0;
  assign reciprocal_im[3] = 16'sd0;
  assign kernel_re[3] = 16'sd0;
  assign kernel_im[3] = 16'sd0;
  assign table_sign = {1'b0, offset_sign};

  // Table and alpha registers load only while the schedule runs. The last operation may issue after the
  // schedule has gone idle, but its table entry was loaded when it was decoded.
  assign sequence_enable = sequence_phase != SEQUENCE_IDLE;

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (sequence_enable),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  // A negative offset reads the entry of the opposite offset, conjugated
  always_ff @(posedge sequence_clk) begin
    if (advance) begin
      table_re <= next_control.b_source == B_RECIPROCAL ? reciprocal_re[next_control.axis]
                                                        : kernel_re[next_control.axis];
      table_im <= next_control.b_source == B_RECIPROCAL ? reciprocal_im[next_control.axis]
                                                        : kernel_im[next_control.axis];
      table_conjugate <= next_control.conjugate ^ table_sign[next_control.axis];
    end
  end

  // Operand B: rotation constants Q14(cos u), s Q14(sin u), the peak sample or a table entry
  always_comb begin
    operand_conjugate = control.conjugate;
    case (control.b_source)
      B_CENTRE: begin
        operand_b_re = $signed(samples[CENTRE][15:0]);
        operand_b_im = $signed(samples[CENTRE][31:16]);
      end
      B_ROTATION: begin
        case (control.axis)
          AXIS_DELAY: begin
            operand_b_re = 16'sd16305;
            operand_b_im = -16'sd1606;
          end
          AXIS_ANGLE: begin
            operand_b_re = 16'sd16364;
            operand_b_im = 16'sd804;
          end
          default: begin
            operand_b_re = 16'sd15137;
            operand_b_im = 16'sd6270;
          end
        endcase
      end
      default: begin
        operand_b_re = table_re;
        operand_b_im = table_im;
        operand_conjugate = table_conjugate;
      end
    endcase
  end

  // Issue and row stages, each clocked in the cycles in which it takes an operation. An operation held for
  // its sample loads the operand registers again, and issued stays 0 until it leaves.
  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (control.multiply),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (issued),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  complex_multiplier u_multiplier (
    .operand_clk (issue_clk),
    .row_clk     (row_clk),
    .a_re        (operand_a_re),
    .a_im        (operand_a_im),
    .b_re        (operand_b_re),
    .b_im        (operand_b_im),
    .conjugate   (operand_conjugate),
    .round       (control.round),
    .product_re  (product_re),
    .product_im  (product_im)
  );

  // Destination pipeline, alongside the two multiplier stages
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issued <= 1'b0;
      landing <= 1'b0;
    end else begin
      issued <= issue;
      landing <= issued;
    end
  end

  always_ff @(posedge issue_clk) begin
    issued_destination <= control.destination;
    issued_side <= control.side;
    issued_index <= control.destination == D_FIRST_TERM ? control.term : control.neighbour;
    issued_position <= control.position;
  end

  always_ff @(posedge row_clk) begin
    landing_destination <= issued_destination;
    landing_side <= issued_side;
    landing_index <= issued_index;
    landing_position <= issued_position;
  end

  assign rounded_re = product_re[32:14];
  assign rounded_im = product_im[32:14];

  // Product registers
  assign result_enable = landing && landing_destination != D_THIRD_TERM;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (landing) begin
      case (landing_destination)
        D_ROTATED: begin
          rotated_re[landing_side] <= rounded_re;
          rotated_im[landing_side] <= rounded_im;
        end
        D_POWER: begin
          power <= product_re[33:0];
        end
        D_PROJECTION: begin
          projection[landing_side] <= product_re[33:0];
        end
        D_AMPLITUDE: begin
          amplitude_re <= rounded_re;
          amplitude_im <= rounded_im;
        end
        D_ALPHA: begin
          alpha_raw_re <= rounded_re;
          alpha_raw_im <= rounded_im;
        end
        D_FIRST_TERM: begin
          first_term_re[landing_index] <= rounded_re;
          first_term_im[landing_index] <= rounded_im;
        end
        D_SECOND_TERM: begin
          second_term_re[landing_index] <= rounded_re;
          second_term_im[landing_index] <= rounded_im;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge sequence_clk) begin
    alpha_re <= saturate18(alpha_raw_re);
    alpha_im <= saturate18(alpha_raw_im);
  end

  assign entry_window = control.entry;
  assign entry_valid = advance && control.entry;
  assign amplitude_i = alpha_re;
  assign amplitude_q = alpha_im;

  // Cancelled sample: the stored sample is fetched while the third term lands
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      third_valid <= 1'b0;
    end else begin
      third_valid <= landing && landing_destination == D_THIRD_TERM;
    end
  end

  assign third_enable = landing && landing_destination == D_THIRD_TERM;

  clock_gate u_third_gate (
    .clk         (clk),
    .enable      (third_enable),
    .test_enable (scan_en),
    .gated_clk   (third_clk)
  );

  always_ff @(posedge third_clk) begin
    third_position <= landing_position;
    third_re <= rounded_re;
    third_im <= rounded_im;
    third_sample <= sample_at(samples, landing_position);
  end

  assign difference_re = 20'($signed(third_sample[15:0])) - 20'(third_re);
  assign difference_im = 20'($signed(third_sample[31:16])) - 20'(third_im);
  assign saturated_re = difference_re != 20'($signed(saturate16(difference_re)));
  assign saturated_im = difference_im != 20'($signed(saturate16(difference_im)));

  assign cancel_valid = third_valid;
  assign cancel_position = third_position;
  assign cancel_sample = {saturate16(difference_im), saturate16(difference_re)};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      saturations <= 2'd0;
    end else begin
      saturations <= third_valid ? 2'(saturated_re) + 2'(saturated_im) : 2'd0;
    end
  end

  // Clock gate enables
  // The alpha registers load in the cycle after alpha lands, so the sequence gate must be open then.
  always_ff @(posedge clk) begin : clock_gate_check
    static logic reset_seen = 1'b0;
    static logic alpha_landed;

    if (!reset_n) begin
      reset_seen <= 1'b1;
      alpha_landed <= 1'b0;
    end else begin
      assert (!(reset_seen && issue && !u_issue_gate.enable))
      else $error("product issued with the issue gate closed");
      assert (!(reset_seen && alpha_landed && !u_sequence_gate.enable))
      else $error("alpha loaded with the sequence gate closed");
      assert (!(reset_seen && advance && next_control.multiply && !u_sequence_gate.enable))
      else $error("table entry loaded with the sequence gate closed");
      alpha_landed <= landing && landing_destination == D_ALPHA;
    end
  end

endmodule
