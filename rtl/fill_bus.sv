// Fill bus along the spine, one pipeline register per bank column
module fill_bus (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 in_valid,
  input  logic [2:0]           in_bank,
  input  logic                 in_buffer,
  input  logic [8:0]           in_address,
  input  logic [127:0]         in_data,
  output logic [3:0]           column_valid,
  output logic [3:0][2:0]      column_bank,
  output logic [3:0]           column_buffer,
  output logic [3:0][8:0]      column_address,
  output logic [3:0][127:0]    column_data
);

  // Column valid
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      column_valid <= '0;
    end else begin
      column_valid <= {column_valid[2:0], in_valid};
    end
  end

  // Column word
  // The banks look at the word only with its valid, so it moves without an enable.
  always_ff @(posedge clk) begin
    column_bank <= {column_bank[2:0], in_bank};
    column_buffer <= {column_buffer[2:0], in_buffer};
    column_address <= {column_address[2:0], in_address};
    column_data <= {column_data[2:0], in_data};
  end

endmodule
