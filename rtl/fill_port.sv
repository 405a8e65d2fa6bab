// Fill station: takes the beats of this bank from the fill bus and places their two words
module fill_port (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [2:0]   bank_id,
  input  logic         fill_valid,
  input  logic [2:0]   fill_bank,
  input  logic         fill_buf,
  input  logic [8:0]   fill_addr,
  input  logic [127:0] fill_data,
  output logic         valid,
  output logic         buffer,
  output logic         pair,
  output logic [7:0]   address,
  output logic [127:0] data
);

  logic take;
  logic beat_clk;

  assign take = fill_valid && fill_bank == bank_id;

  // The beat registers load only for this bank's beats
  clock_gate u_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= 1'b0;
    end else begin
      valid <= take;
    end
  end

  // Word placement: occasion and subband bits spread over the address, occasion bit 1 picks the SRAM pair
  always_ff @(posedge beat_clk) begin
    buffer <= fill_buf;
    pair <= fill_addr[7];
    address <= {fill_addr[8], fill_addr[1], fill_addr[2], fill_addr[6], fill_addr[4], fill_addr[3], fill_addr[0], fill_addr[5]};
    data <= fill_data;
  end

endmodule
