// Bad input that must fail the register port bench: reg_port whose core reset flag clears without the round trip
// Register port. The reg_clk side takes an access from the host and hands it to the clk side with a four-phase
// request and acknowledge through synchronizers, while the address, data and read data wait in registers that
// only change between accesses. A core reset raises a flag that the clk side holds until the reg_clk side has
// answered it, so the reg_clk side ends an open access with read data 0, clears the read data of an acknowledged
// one and starts none while the flag stands.
module reg_port (
  input  logic        reg_clk,
  input  logic        reg_reset_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  typedef enum logic [2:0] {
    HOST_RECOVER,
    HOST_IDLE,
    HOST_BUSY,
    HOST_DONE,
    HOST_CLOSING
  } host_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACKED
  } core_state_t;

  host_state_t host_state;
  logic        request_in;
  logic        host_reset_last;
  logic        request_released;
  logic        request;
  logic        request_early;
  logic        request_cut;
  logic        held_write;
  logic [11:0] held_address;
  logic [31:0] held_write_data;
  logic        acknowledge_seen;
  logic        core_reset_seen;
  logic        reset_probe_seen;
  logic        reset_answer;
  logic        reset_tick;
  logic        core_in_reset_seen;
  logic        ack;
  logic [31:0] read_data;

  core_state_t core_state;
  logic        request_seen;
  logic        core_reset_flag;
  logic        reset_probe;
  logic        reset_answer_seen;
  logic        reset_tick_seen;
  logic        reset_tick_last;
  logic [2:0]  tick_count;
  logic        core_in_reset;
  logic        acknowledge;
  logic        request_dropped;
  logic        access_enable;
  logic        access_clk;

  // Host side
  // After its own reset the host side waits until reg_req has been seen low and the clk side has closed any
  // access it was still carrying out, so that no access is taken twice. reg_req is sampled throughout the reset
  // for this, and the record of a low request starts anew at the first edge of every reset, also of one that
  // falls while the host side still recovers from the last.
  always_ff @(posedge reg_clk) begin
    request_in <= reg_req;
    host_reset_last <= reg_reset_n;
    request_released <= (host_state == HOST_RECOVER) && (reg_reset_n || !host_reset_last)
                        && (request_released || !request_in);
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      host_state <= HOST_RECOVER;
      request <= 1'b0;
      ack <= 1'b0;
      read_data <= '0;
    end else begin
      case (host_state)
        HOST_RECOVER: begin
          if (request_released && !acknowledge_seen) begin
            host_state <= HOST_IDLE;
          end
        end
        HOST_IDLE: begin
          if (request_in && request_cut) begin
            host_state <= HOST_DONE;
            ack <= 1'b1;
            read_data <= '0;
          end else if (request_in && !core_reset_seen) begin
            host_state <= HOST_BUSY;
            request <= 1'b1;
          end
        end
        HOST_BUSY: begin
          if (core_reset_seen) begin
            host_state <= HOST_DONE;
            request <= 1'b0;
            ack <= 1'b1;
            read_data <= '0;
          end else if (acknowledge_seen) begin
            host_state <= HOST_DONE;
            request <= 1'b0;
            ack <= 1'b1;
            read_data <= access_read_data;
          end
        end
        HOST_DONE: begin
          if (core_reset_seen) begin
            read_data <= '0;
          end
          if (!request_in) begin
            host_state <= HOST_CLOSING;
            ack <= 1'b0;
          end
        end
        HOST_CLOSING: begin
          if (!acknowledge_seen) begin
            host_state <= HOST_IDLE;
          end
        end
        default: begin
          host_state <= HOST_RECOVER;
        end
      endcase
    end
  end

  // Access raised before the port can take it
  // The host may raise an access while the port is in its own reset, recovers from it or still closes the
  // previous access. If the port then sees a core reset flag before it takes the access, the access ends with
  // read data 0, as an access open at the reset does, and is not carried out after the reset. The marks clear
  // only with a low request, so that one made during the port's own reset stands when the reset ends; the record
  // of a low request restarts with every port reset, so the port cannot leave its reset before reg_req has been
  // low, and with it these marks.
  always_ff @(posedge reg_clk) begin
    if (!request_in) begin
      request_early <= 1'b0;
      request_cut <= 1'b0;
    end else begin
      if ((host_state == HOST_CLOSING || (host_state == HOST_RECOVER && request_released)) && !core_reset_seen) begin
        request_early <= 1'b1;
      end
      if (request_early && core_reset_seen) begin
        request_cut <= 1'b1;
      end
    end
  end

  // The access is taken from the pins, which the host holds while reg_req is high
  always_ff @(posedge reg_clk) begin
    if (host_state == HOST_IDLE && request_in && !core_reset_seen) begin
      held_write <= reg_we;
      held_address <= reg_addr;
      held_write_data <= reg_wdata;
    end
  end

  // reg_ack falls with the asynchronously asserted reset synchronizer. reg_rdata comes straight from its register,
  // so that a core reset can change it only at a reg_clk edge and the host never takes a mix of two words.
  assign reg_ack = ack && reg_reset_n;
  assign reg_rdata = read_data;

  sync_bit u_acknowledge_sync (
    .clk      (reg_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  sync_bit u_core_reset_sync (
    .clk      (reg_clk),
    .data_in  (core_reset_flag),
    .data_out (core_reset_seen)
  );

  sync_bit u_reset_probe_sync (
    .clk      (reg_clk),
    .data_in  (reset_probe),
    .data_out (reset_probe_seen)
  );

  sync_bit u_core_in_reset_sync (
    .clk      (reg_clk),
    .data_in  (core_in_reset),
    .data_out (core_in_reset_seen)
  );

  // Answer to the core reset flag
  // Raised once this side sees the flag and the probe with its own request low, and lowered when either falls.
  // By then an access raised before this side saw the flag has ended with read data 0 or been withdrawn, and no
  // new one starts while the flag is seen. The tick changes at every edge while the flag is seen, so the clk
  // side can count this side's edges. Both go on through a register port reset, in which the request is low, so
  // that a port reset does not lengthen the hold of a core reset: the flag of a core reset that ends during a
  // port reset clears as it would without one, and an access raised later in the port reset is marked. The tick
  // takes its defined value 0 while this side sees both resets, which the power-up reset holds for four reg_clk
  // cycles. The clk side counts no ticks while the core is in reset, and this side sees the core leave its reset
  // two edges later, so a port reset over that release holds the ticks back by up to those two edges. The answer
  // follows from registers that are defined once the power-up reset has been seen.
  always_ff @(posedge reg_clk) begin
    reset_answer <= core_reset_seen && reset_probe_seen && !request;
    if (!reg_reset_n && core_in_reset_seen) begin
      reset_tick <= 1'b0;
    end else begin
      reset_tick <= reset_tick ^ core_reset_seen;
    end
  end

  // Core side
  sync_bit u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  sync_bit u_reset_answer_sync (
    .clk      (clk),
    .data_in  (reset_answer),
    .data_out (reset_answer_seen)
  );

  sync_bit u_reset_tick_sync (
    .clk      (clk),
    .data_in  (reset_tick),
    .data_out (reset_tick_seen)
  );

  // Core reset flag
  // It is set throughout a core reset and clears at the first clk edge after it with the request seen low.
  always_ff @(posedge clk) begin
    reset_tick_last <= reset_tick_seen;
    core_in_reset <= !reset_n;
    if (!reset_n) begin
      core_reset_flag <= 1'b1;
      reset_probe <= 1'b0;
      tick_count <= '0;
    end else if (!request_seen) begin
      core_reset_flag <= 1'b0;
    end
  end

  // Core handshake
  // A request withdrawn while its access runs, by a reset of the host side, is finished without an acknowledge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_state <= CORE_IDLE;
      access_valid <= 1'b0;
      acknowledge <= 1'b0;
      request_dropped <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          request_dropped <= 1'b0;
          if (request_seen && !core_reset_flag) begin
            core_state <= CORE_ACCESS;
            access_valid <= 1'b1;
          end
        end
        CORE_ACCESS: begin
          if (!request_seen) begin
            request_dropped <= 1'b1;
          end
          if (access_done) begin
            if (request_dropped || !request_seen) begin
              core_state <= CORE_IDLE;
            end else begin
              core_state <= CORE_ACKED;
              acknowledge <= 1'b1;
            end
          end
        end
        CORE_ACKED: begin
          if (!request_seen) begin
            core_state <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
          acknowledge <= 1'b0;
        end
      endcase
    end
  end

  // Access registers in the clk domain
  // The held access has been stable for the two synchronizer cycles when the request is seen. Their gate opens
  // with the synchronized request in the idle state, which covers their load.
  assign access_enable = request_seen && (core_state == CORE_IDLE);

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_enable),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (core_state == CORE_IDLE && request_seen && !core_reset_flag) begin
      access_write <= held_write;
      access_address <= held_address;
      access_write_data <= held_write_data;
    end
  end

  // Access gate check
  always_ff @(posedge clk) begin : access_gate_check
    static logic reset_seen = 1'b0;

    if (!reset_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (access_enable || !(core_state == CORE_IDLE && request_seen && !core_reset_flag))
      else $error("access registers loaded while the access gate is closed");
    end
  end

endmodule
