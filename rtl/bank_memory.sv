// The bank's eight SRAMs (buffer A in 0 to 3, buffer B in 4 to 7) with their request multiplexers, the pass's
// read capture and the read data paths of the access port and the peak search. Every SRAM input comes straight
// from a register of its own, which the layout places next to the SRAM, so a request reaches the SRAM one cycle
// after it is decided and its read data arrive two cycles after it.
module bank_memory (
  input  logic            clk,
  input  logic            reset_n,

  // Fill beat: two words on the SRAM pair that its subband selects
  input  logic            fill_valid,
  input  logic            fill_buffer,
  input  logic            fill_pair,
  input  logic [7:0]      fill_address,
  input  logic [127:0]    fill_data,

  // Pass on the job's buffer
  input  logic            job_buffer,
  input  logic            advance,
  input  logic            read_issue,
  input  logic [9:0]      read_location,
  input  logic            write_issue,
  input  logic [9:0]      write_location,
  input  logic [63:0]     write_data,
  input  logic            receiving,
  input  logic            receive_issue,
  input  logic [9:0]      receive_location,
  input  logic [63:0]     receive_data,
  output logic [63:0]     pass_data,

  // Access port and peak search on the searched buffer
  input  logic            searched_buffer,
  input  logic            access_issue,
  input  logic            access_write,
  input  logic [9:0]      access_location,
  input  logic [63:0]     access_data,
  output logic [63:0]     access_read_data,
  input  logic            rescan_issue,
  input  logic [7:0]      rescan_address,
  output logic [3:0][63:0] rescan_data
);

  logic [7:0]       request_enable;
  logic [7:0]       request_write;
  logic [7:0][7:0]  request_address;
  logic [7:0][63:0] request_data;
  logic [7:0][2:0]  request_count;
  logic [7:0][63:0] sram_read_data;

  for (genvar i = 0; i < 8; i++) begin : g_sram
    localparam logic BUFFER = 1'(i / 4);
    localparam logic [1:0] INDEX = 2'(i % 4);

    logic fill_hit;
    logic write_hit;
    logic receive_hit;
    logic read_hit;
    logic access_hit;
    logic rescan_hit;

    assign fill_hit = fill_valid && fill_buffer == BUFFER && fill_pair == INDEX[1];
    assign write_hit = write_issue && job_buffer == BUFFER && write_location[1:0] == INDEX;
    assign receive_hit = receive_issue && job_buffer == BUFFER && receive_location[1:0] == INDEX;
    assign read_hit = read_issue && job_buffer == BUFFER && read_location[1:0] == INDEX;
    assign access_hit = access_issue && searched_buffer == BUFFER && access_location[1:0] == INDEX;
    assign rescan_hit = rescan_issue && searched_buffer == BUFFER;

    assign request_count[i] = 3'(fill_hit) + 3'(write_hit) + 3'(receive_hit) + 3'(read_hit) + 3'(access_hit)
                              + 3'(rescan_hit);
    assign request_enable[i] = fill_hit || write_hit || receive_hit || read_hit || access_hit || rescan_hit;
    assign request_write[i] = fill_hit || write_hit || receive_hit || (access_hit && access_write);

    // Request multiplexers
    // The requests of one SRAM never meet, so their order only sets the depth of each select. The turn receive and
    // the pass read are decided last in the cycle. The receive therefore selects the address at the output, and
    // the read's address is the default. The write data need neither. During the turn pass a write on the job's
    // buffer that is not a pass write is a received word, and any other write that is neither a fill nor a pass
    // write is a cancellation write. The address and write data registers load every cycle.
    always_comb begin
      if (receive_hit) begin
        request_address[i] = receive_location[9:2];
      end else if (fill_hit) begin
        request_address[i] = fill_address;
      end else if (write_hit) begin
        request_address[i] = write_location[9:2];
      end else if (access_hit) begin
        request_address[i] = access_location[9:2];
      end else if (rescan_hit) begin
        request_address[i] = rescan_address;
      end else begin
        request_address[i] = read_location[9:2];
      end
    end

    always_comb begin
      if (fill_hit) begin
        request_data[i] = INDEX[0] ? fill_data[127:64] : fill_data[63:0];
      end else if (write_hit) begin
        request_data[i] = write_data;
      end else if (receiving && job_buffer == BUFFER) begin
        request_data[i] = receive_data;
      end else begin
        request_data[i] = access_data;
      end
    end

    // SRAM input registers
    logic        sram_enable;
    logic        sram_write;
    logic [7:0]  sram_address;
    logic [63:0] sram_write_data;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        sram_enable <= 1'b0;
      end else begin
        sram_enable <= request_enable[i];
      end
    end

    always_ff @(posedge clk) begin
      sram_write <= request_write[i];
      sram_address <= request_address[i];
      sram_write_data <= request_data[i];
    end

    sram_sp_256x64 u_sram (
      .clk        (clk),
      .enable     (sram_enable),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (sram_write_data),
      .read_data  (sram_read_data[i])
    );
  end

  // Read selects, moved along with their requests to the cycle of the read data
  logic [2:0] pass_select;
  logic [2:0] pass_data_select;
  logic       pass_read;
  logic       pass_data_read;
  logic [2:0] access_select;
  logic [2:0] access_data_select;
  logic       rescan_buffer;
  logic       rescan_data_buffer;

  always_ff @(posedge clk) begin
    pass_read <= read_issue;
    pass_data_read <= pass_read;
    pass_select <= {job_buffer, read_location[1:0]};
    pass_data_select <= pass_select;
    access_select <= {searched_buffer, access_location[1:0]};
    access_data_select <= access_select;
    rescan_buffer <= searched_buffer;
    rescan_data_buffer <= rescan_buffer;
  end

  // Pass capture
  // The capture register advances with the lanes and takes each word at its first advancing edge after the SRAM
  // has read it. Without a stall that is the edge at which the word is on the SRAM output, and after a stall the
  // word waits in the hold register. The hold register loads only after a read, because an SRAM that was not
  // enabled gives an undefined word.
  logic [63:0] pass_read_word;
  logic [63:0] pass_hold;

  assign pass_read_word = sram_read_data[pass_data_select];

  always_ff @(posedge clk) begin
    if (pass_data_read) begin
      pass_hold <= pass_read_word;
    end
    if (advance) begin
      pass_data <= pass_data_read ? pass_read_word : pass_hold;
    end
  end

  assign access_read_data = sram_read_data[access_data_select];

  for (genvar k = 0; k < 4; k++) begin : g_rescan
    assign rescan_data[k] = rescan_data_buffer ? sram_read_data[4 + k] : sram_read_data[k];
  end

  // Each SRAM input register takes one request a cycle
  // The check starts at the first reset, as the job queue check does, since a run from a random start may open
  // with any request state.
  always_ff @(posedge clk) begin : request_check
    static logic reset_seen = 1'b0;

    if (!reset_n) begin
      reset_seen <= 1'b1;
    end else begin
      for (int i = 0; i < 8; i++) begin
        assert (!reset_seen || request_count[i] <= 3'd1)
        else $error("SRAM %0d has %0d requests in one cycle", i, request_count[i]);
      end
    end
  end

endmodule
