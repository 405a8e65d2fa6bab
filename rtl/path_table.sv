// Path table with a working page, which the refine engine writes, and a frozen page, which serves the rebuild
// and the registers. A freeze copies the working page into the frozen page in one cycle, together with the
// extraction's path count and target slot, and toggles the page number. Frozen entries at or above the path
// count read as zero. Each page sits behind its own clock gate, which opens only in the cycles in which a write
// or a freeze can happen.
module path_table (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  input  logic               write_window,
  input  logic               write_enable,
  input  logic [3:0]         write_index,
  input  logic [31:0]        write_geometry,
  input  logic signed [17:0] write_amplitude_i,
  input  logic signed [17:0] write_amplitude_q,

  input  logic               freeze_window,
  input  logic               freeze,
  input  logic [4:0]         freeze_paths,
  input  logic [15:0]        freeze_target_slot,

  input  logic [3:0]         path_index,
  output logic [31:0]        path_geometry,
  output logic [17:0]        path_amplitude_i,
  output logic [17:0]        path_amplitude_q,
  output logic [4:0]         frozen_paths,
  output logic [15:0]        frozen_target_slot,
  output logic               frozen_page
);

  localparam int ENTRIES = 16;

  typedef struct packed {
    logic [31:0] geometry;
    logic [17:0] amplitude_q;
    logic [17:0] amplitude_i;
  } entry_t;

  entry_t working [ENTRIES];
  entry_t frozen [ENTRIES];
  entry_t selected;
  logic   index_in_page;
  logic   working_clk;
  logic   frozen_clk;

  // Working page
  clock_gate u_working_gate (
    .clk         (clk),
    .enable      (write_window),
    .test_enable (scan_en),
    .gated_clk   (working_clk)
  );

  always_ff @(posedge working_clk) begin
    if (write_enable) begin
      working[write_index] <= {write_geometry, write_amplitude_q, write_amplitude_i};
    end
  end

  // Frozen page
  clock_gate u_frozen_gate (
    .clk         (clk),
    .enable      (freeze_window),
    .test_enable (scan_en),
    .gated_clk   (frozen_clk)
  );

  always_ff @(posedge frozen_clk) begin
    if (freeze) begin
      frozen <= working;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frozen_page <= 1'b0;
      frozen_paths <= 5'd0;
      frozen_target_slot <= 16'd0;
    end else if (freeze) begin
      frozen_page <= !frozen_page;
      frozen_paths <= freeze_paths;
      frozen_target_slot <= freeze_target_slot;
    end
  end

  // Frozen page read
  assign selected = frozen[path_index];
  assign index_in_page = {1'b0, path_index} < frozen_paths;
  assign path_geometry = index_in_page ? selected.geometry : 32'd0;
  assign path_amplitude_i = index_in_page ? selected.amplitude_i : 18'd0;
  assign path_amplitude_q = index_in_page ? selected.amplitude_q : 18'd0;

  // Clock gate enables
  always_ff @(posedge clk) begin : clock_gate_check
    static logic reset_seen = 1'b0;

    if (!reset_n) begin
      reset_seen <= 1'b1;
    end else begin
      assert (!(reset_seen && write_enable && !u_working_gate.enable))
      else $error("path entry written with the working page gate closed");
      assert (!(reset_seen && freeze && !u_frozen_gate.enable))
      else $error("page frozen with the frozen page gate closed");
    end
  end

endmodule
