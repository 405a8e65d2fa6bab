// Register map in the clk domain. An access from the register port is carried out here and answered with a
// done pulse. Reads of the path table go through the refine engine's index port, which the sequencer lends
// out whenever it is not loading a path itself.
module regs
  import gyrfalcon_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [11:0] access_address,
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic [31:0] access_read_data,

  input  logic        framing_error,
  input  logic [1:0]  saturations,
  input  logic        bank_saturations_valid,
  input  logic [31:0] bank_saturations,
  input  logic [4:0]  status,
  input  logic [31:0] transform_cycles,
  input  logic [31:0] grids,
  input  logic [31:0] predictions,

  input  logic        sequencer_path_active,
  input  logic [3:0]  sequencer_path_index,
  output logic [3:0]  path_index,
  input  logic [31:0] path_geometry,
  input  logic [17:0] path_amplitude_i,
  input  logic [17:0] path_amplitude_q,
  input  logic [4:0]  frozen_paths,

  output logic        enable,
  output logic [4:0]  paths,
  output logic [15:0] target_slot
);

  localparam logic [31:0] IDENTIFIER = 32'h4743_4850;
  localparam logic [15:0] TARGET_SLOT_RESET = 16'h0800;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_PATHS = 12'h008;
  localparam logic [11:0] ADDRESS_TARGET_SLOT = 12'h00C;
  localparam logic [11:0] ADDRESS_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_SATURATIONS = 12'h014;
  localparam logic [11:0] ADDRESS_ERROR = 12'h018;
  localparam logic [11:0] ADDRESS_TRANSFORM_CYCLES = 12'h01C;
  localparam logic [11:0] ADDRESS_GRIDS = 12'h020;
  localparam logic [11:0] ADDRESS_PREDICTIONS = 12'h024;

  logic        read_pending;
  logic        path_region;
  logic        read_now;
  logic        write_now;
  logic [31:0] saturation_count;
  logic [1:0]  saturations_seen;
  logic [31:0] bank_saturations_seen;
  logic [33:0] saturation_sum;
  logic        framing;
  logic [31:0] register_value;
  logic [31:0] path_value;
  logic        status_seen;
  logic        access_enable;
  logic        access_clk;
  logic        saturation_enable;
  logic        saturation_clk;

  // Access decode
  // The path table is 0x100 + 16k + 4f for path k and field f.
  assign path_region = (access_address[11:8] == 4'h1) && (access_address[1:0] == 2'b00);
  assign write_now = access_valid && access_write;
  assign read_now = read_pending && !(path_region && sequencer_path_active);
  assign path_index = sequencer_path_active ? sequencer_path_index : access_address[7:4];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      access_done <= 1'b0;
    end else begin
      access_done <= write_now || read_now;
      if (access_valid && !access_write) begin
        read_pending <= 1'b1;
      end else if (read_now) begin
        read_pending <= 1'b0;
      end
    end
  end

  // Access clock gate
  // Read data and the control registers load only in reset or with an access.
  assign access_enable = !reset_n || access_valid || read_pending;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_enable),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  // Read data
  // The crossing samples it after the done pulse, so it holds until the next access and has no reset.
  always_ff @(posedge access_clk) begin
    if (write_now) begin
      access_read_data <= '0;
    end else if (read_now) begin
      access_read_data <= path_region ? path_value : register_value;
    end
  end

  always_comb begin
    case (access_address[3:2])
      2'd0: path_value = path_geometry;
      2'd1: path_value = {{14{path_amplitude_i[17]}}, path_amplitude_i};
      2'd2: path_value = {{14{path_amplitude_q[17]}}, path_amplitude_q};
      default: path_value = {27'd0, frozen_paths};
    endcase
  end

  always_comb begin
    case (access_address)
      ADDRESS_ID: register_value = IDENTIFIER;
      ADDRESS_CONTROL: register_value = {31'd0, enable};
      ADDRESS_PATHS: register_value = {27'd0, paths};
      ADDRESS_TARGET_SLOT: register_value = {16'd0, target_slot};
      ADDRESS_STATUS: register_value = {27'd0, status};
      ADDRESS_SATURATIONS: register_value = saturation_count;
      ADDRESS_ERROR: register_value = {31'd0, framing};
      ADDRESS_TRANSFORM_CYCLES: register_value = transform_cycles;
      ADDRESS_GRIDS: register_value = grids;
      ADDRESS_PREDICTIONS: register_value = predictions;
      default: register_value = '0;
    endcase
  end

  // Control registers
  // A PATHS write above 16 stores 16.
  always_ff @(posedge access_clk) begin
    if (!reset_n) begin
      enable <= 1'b0;
      paths <= 5'd16;
      target_slot <= TARGET_SLOT_RESET;
    end else if (write_now) begin
      case (access_address)
        ADDRESS_CONTROL: enable <= access_write_data[0];
        ADDRESS_PATHS: paths <= (access_write_data > 32'd16) ? 5'd16 : access_write_data[4:0];
        ADDRESS_TARGET_SLOT: target_slot <= access_write_data[15:0];
        default: ;
      endcase
    end
  end

  // Saturation count
  // The refine engine's count and each bank's job count from its status word are registered first. A clearing
  // write drops the count up to its cycle and keeps the saturations of that cycle, and the count stops at all
  // ones.
  assign saturation_sum = {2'b0, saturation_count} + {32'd0, saturations_seen} + {2'b0, bank_saturations_seen};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      saturations_seen <= '0;
      status_seen <= 1'b0;
    end else begin
      saturations_seen <= saturations;
      status_seen <= bank_saturations_valid;
    end
  end

  // The bank count is nonzero only in the cycle after a status word, and the gate opens once more then to clear
  // it. With no saturation seen, no status word and no access, the sum equals the count, so a closed gate loses
  // nothing.
  assign saturation_enable = !reset_n || access_valid || bank_saturations_valid || status_seen
                          || (|saturations_seen);

  clock_gate u_saturation_gate (
    .clk         (clk),
    .enable      (saturation_enable),
    .test_enable (scan_en),
    .gated_clk   (saturation_clk)
  );

  always_ff @(posedge saturation_clk) begin
    if (!reset_n) begin
      bank_saturations_seen <= '0;
      saturation_count <= '0;
    end else begin
      bank_saturations_seen <= bank_saturations_valid ? bank_saturations : 32'd0;
      if (write_now && access_address == ADDRESS_SATURATIONS) begin
        saturation_count <= {30'd0, saturations_seen} + bank_saturations_seen;
      end else if (saturation_sum[33:32] != 2'b00) begin
        saturation_count <= '1;
      end else begin
        saturation_count <= saturation_sum[31:0];
      end
    end
  end

  // Register gate check
  // A closed saturation gate must find the bank count clear, or the count would miss it
  always_ff @(posedge clk) begin : register_gate_check
    static logic reset_seen = 1'b0;

    if (!reset_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (access_enable || !(write_now || read_now))
      else $error("register access carried out while the access gate is closed");
      assert (saturation_enable || !(write_now && access_address == ADDRESS_SATURATIONS))
      else $error("saturation count cleared while the saturation gate is closed");
      assert (saturation_enable || bank_saturations_seen == '0)
      else $error("bank saturations pending while the saturation gate is closed");
    end
  end

  // Error flags
  // A framing error in the cycle of a clearing write stays set.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      framing <= 1'b0;
    end else if (framing_error) begin
      framing <= 1'b1;
    end else if (write_now && access_address == ADDRESS_ERROR && access_write_data[0]) begin
      framing <= 1'b0;
    end
  end

endmodule
