// Fill bus along the spine, one pipeline register per bank column
module fill_bus (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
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

  logic [3:0]         word_valid;
  logic [3:0][2:0]    word_bank;
  logic [3:0]         word_buffer;
  logic [3:0][8:0]    word_address;
  logic [3:0][127:0]  word_data;

  // Word offered to each column
  assign word_valid = {column_valid[2:0], in_valid};
  assign word_bank = {column_bank[2:0], in_bank};
  assign word_buffer = {column_buffer[2:0], in_buffer};
  assign word_address = {column_address[2:0], in_address};
  assign word_data = {column_data[2:0], in_data};

  // Column valid
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      column_valid <= '0;
    end else begin
      column_valid <= word_valid;
    end
  end

  // Column word
  // A column's word is clocked only together with a valid. The banks look at a word only with its valid, so a
  // column that keeps an old word behind a cleared valid loses nothing.
  for (genvar column = 0; column < 4; column++) begin : g_column
    logic         column_enable;
    logic         column_clk;
    logic [2:0]   bank;
    logic         buffer;
    logic [8:0]   address;
    logic [127:0] data;

    assign column_enable = word_valid[column];

    clock_gate u_column_gate (
      .clk         (clk),
      .enable      (column_enable),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      bank <= word_bank[column];
      buffer <= word_buffer[column];
      address <= word_address[column];
      data <= word_data[column];
    end

    assign column_bank[column] = bank;
    assign column_buffer[column] = buffer;
    assign column_address[column] = address;
    assign column_data[column] = data;
  end

endmodule
