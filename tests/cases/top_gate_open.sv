// Bad input of the top gate bench: gated_relay_station with its data gate's enable stuck at 1
module gated_relay_station #(
  parameter int WIDTH = 70
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_stop,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_stop
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             aux_valid;
  logic [WIDTH-1:0] aux_data;
  logic             accept;
  logic             leave;
  logic             advance;
  logic             main_next;
  logic             aux_next;
  logic             data_enable;
  logic             data_clk;

  assign accept = in_valid && !in_stop;
  assign leave = main_valid && !out_stop;
  assign advance = leave || !main_valid;

  // Occupancy after the edge
  assign main_next = advance ? (aux_valid || accept) : 1'b1;
  assign aux_next = aux_valid ? (!advance || accept) : (accept && !advance);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      main_valid <= 1'b0;
      aux_valid <= 1'b0;
    end else begin
      main_valid <= main_next;
      aux_valid <= aux_next;
    end
  end

  // Data clock gate
  assign data_enable = 1'b1;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Main register
  always_ff @(posedge data_clk) begin
    if (advance) begin
      main_data <= aux_valid ? aux_data : in_data;
    end
  end

  // Auxiliary register takes the word that finds the main register busy
  always_ff @(posedge data_clk) begin
    if (accept && (aux_valid || !advance)) begin
      aux_data <= in_data;
    end
  end

  // Data gate check
  always_ff @(posedge clk) begin : data_gate_check
    static logic reset_seen = 1'b0;

    if (!reset_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (data_enable || !(advance && main_next))
      else $error("station word loaded while the data gate is closed");
    end
  end

  // Registered stop, set in reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_stop <= 1'b1;
    end else begin
      in_stop <= main_next && aux_next;
    end
  end

  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
