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

  // Column words
  // All four columns share one gate, which runs while a valid goes into any column, so that the word moving from
  // one column to the next stays on one clock branch. The banks look at a word only with its valid, so a column
  // that keeps an old word, or takes one behind a cleared valid, loses nothing.
  logic column_enable;
  logic column_clk;

  assign column_enable = |word_valid;

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (column_enable),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_bank <= word_bank;
    column_buffer <= word_buffer;
    column_address <= word_address;
    column_data <= word_data;
  end

endmodule
