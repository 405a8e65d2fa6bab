// Refine reads and cancellation writes on the searched buffer. A read goes to the SRAM input register in the cycle
// the xbi station holds it, the SRAM takes it in the next cycle, and the response is formed from the SRAM output in
// the cycle after. A cancellation write first reads its word, then merges the new sample into the half it replaces
// when the data word arrives.
module access_port
  import gyrfalcon_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic [2:0]  bank_id,
  input  logic        enable,

  // xbi station head
  input  logic        head_valid,
  input  logic [1:0]  head_kind,
  input  logic [3:0]  head_source,
  input  logic [63:0] head_data,
  output logic        head_accept,

  // SRAM access
  output logic        access_issue,
  output logic        access_write,
  output logic [9:0]  access_location,
  output logic [63:0] access_data,
  input  logic [63:0] read_data,

  // Response
  output logic        response_valid,
  output logic [49:0] response,

  // Written blocks
  output logic        written,
  output logic [5:0]  written_block,
  output logic        busy
);

  logic        head_read;
  logic        head_address;
  logic        head_sample;
  logic [9:0]  bin_word_location;
  logic [5:0]  bin_block;
  logic        bin_half;

  logic        read_sent;
  logic        read_half;
  logic [13:0] read_bin;
  logic [3:0]  read_tag;
  logic        pending_response;
  logic        response_half;
  logic [13:0] response_bin;
  logic [3:0]  response_tag;

  logic        write_open;
  logic        merge_sent;
  logic        merge_loading;
  logic        merge_ready;
  logic [63:0] merge_word;
  logic [9:0]  write_location;
  logic        write_half;
  logic [5:0]  write_block;

  bin_location u_bin (
    .bin      (head_data[10:0]),
    .bank_id  (bank_id),
    .location (bin_word_location),
    .block    (bin_block),
    .half     (bin_half)
  );

  // Words this port takes
  assign head_read = head_valid && head_kind == KIND_ACCESS && head_data[63] == ACCESS_READ;
  assign head_address = head_valid && head_kind == KIND_ACCESS && head_data[63] == ACCESS_WRITE && !write_open;
  assign head_sample = head_valid && head_kind == KIND_DATA && head_source == SPINE_PORT && merge_ready;
  assign head_accept = enable && (head_read || head_address || head_sample);

  // SRAM request
  assign access_issue = head_accept;
  assign access_write = head_sample;
  assign access_location = head_sample ? write_location : bin_word_location;
  assign access_data = write_half ? {head_data[31:0], merge_word[31:0]} : {merge_word[63:32], head_data[31:0]};

  // Read response
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_sent <= 1'b0;
      pending_response <= 1'b0;
    end else begin
      read_sent <= head_read && enable;
      pending_response <= read_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (head_read) begin
      read_half <= bin_half;
      read_bin <= head_data[13:0];
      read_tag <= head_data[19:16];
    end
    if (read_sent) begin
      response_half <= read_half;
      response_bin <= read_bin;
      response_tag <= read_tag;
    end
  end

  assign response_valid = pending_response;
  assign response = {response_tag, response_bin, response_half ? read_data[63:32] : read_data[31:0]};

  // Cancellation write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_open <= 1'b0;
      merge_sent <= 1'b0;
      merge_loading <= 1'b0;
      merge_ready <= 1'b0;
    end else begin
      merge_sent <= head_address && enable;
      merge_loading <= merge_sent;
      if (head_address && enable) begin
        write_open <= 1'b1;
      end else if (head_sample && enable) begin
        write_open <= 1'b0;
      end
      if (merge_loading) begin
        merge_ready <= 1'b1;
      end else if (head_sample && enable) begin
        merge_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_address) begin
      write_location <= bin_word_location;
      write_half <= bin_half;
      write_block <= bin_block;
    end
    if (merge_loading) begin
      merge_word <= read_data;
    end
  end

  assign written = head_sample && enable;
  assign written_block = write_block;
  assign busy = read_sent || pending_response || write_open;

endmodule
