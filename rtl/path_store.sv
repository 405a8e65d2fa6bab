// Path store: geometry and amplitude of up to 16 paths, one read port a lane
module path_store
  import gyrfalcon_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    write_geometry,
  input  logic                    write_amplitude,
  input  logic [3:0]              write_index,
  input  logic [63:0]             write_data,
  input  logic [LANES-1:0][3:0]   read_index,
  output logic [LANES-1:0][31:0]  geometry,
  output logic [LANES-1:0][35:0]  amplitude
);

  logic [MAX_PATHS-1:0][31:0] geometry_entry;
  logic [MAX_PATHS-1:0][35:0] amplitude_entry;

  // One clock gate an entry and field, so the store needs no load multiplexers
  for (genvar k = 0; k < MAX_PATHS; k++) begin : g_entry
    logic        geometry_clk;
    logic        amplitude_clk;
    logic [31:0] geometry_value;
    logic [35:0] amplitude_value;

    clock_gate u_geometry_gate (
      .clk         (clk),
      .enable      (write_geometry && write_index == 4'(k)),
      .test_enable (scan_en),
      .gated_clk   (geometry_clk)
    );

    clock_gate u_amplitude_gate (
      .clk         (clk),
      .enable      (write_amplitude && write_index == 4'(k)),
      .test_enable (scan_en),
      .gated_clk   (amplitude_clk)
    );

    always_ff @(posedge geometry_clk) begin
      geometry_value <= write_data[31:0];
    end

    always_ff @(posedge amplitude_clk) begin
      amplitude_value <= write_data[35:0];
    end

    assign geometry_entry[k] = geometry_value;
    assign amplitude_entry[k] = amplitude_value;
  end

  // Read ports
  for (genvar l = 0; l < LANES; l++) begin : g_read
    assign geometry[l] = geometry_entry[read_index[l]];
    assign amplitude[l] = amplitude_entry[read_index[l]];
  end

endmodule
