// Relay station that holds each word one cycle longer, to show the bank latency measurement failing
module relay_station #(
  parameter int WIDTH = 70
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_stop,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_stop
);

  logic [WIDTH-1:0] entries [0:3];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic             young;
  logic             accept;
  logic             leave;

  // The word taken at the last edge is not shown yet
  assign out_valid = (count - 3'(young)) != 3'd0;
  assign out_data = entries[read_pointer];
  assign accept = in_valid && !in_stop;
  assign leave = out_valid && !out_stop;
  assign count_next = count + 3'(accept) - 3'(leave);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      young <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      in_stop <= 1'b1;
    end else begin
      count <= count_next;
      young <= accept;
      write_pointer <= write_pointer + 2'(accept);
      read_pointer <= read_pointer + 2'(leave);
      in_stop <= count_next >= 3'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      entries[write_pointer] <= in_data;
    end
  end

endmodule
