// Shared sizes, link codes and word layouts
package gyrfalcon_pkg;

  // Grid and sample sizes
  localparam int SAMPLE_BITS = 16;
  localparam int ANTENNAS = 64;
  localparam int SUBBANDS = 32;
  localparam int OCCASIONS = 8;
  localparam int BANKS = 8;
  localparam int GRID_BEATS = 4096;
  localparam int BANK_FILL_BEATS = 512;
  localparam int MAX_PATHS = 16;

  // A transform that would start beside an extraction waits until at most this many of its paths are to go,
  // so that its last pass does not wait for the extraction's end
  localparam int TRANSFORM_HOLD_PATHS = 13;

  // Partition sizing
  localparam int LANES = 2;
  localparam int BANK_SCAN_CHAINS = 5;
  localparam int TOP_SCAN_CHAINS = 9;
  localparam int SCAN_CHAINS = BANKS * BANK_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Crossbar ports: banks 0 to 7, spine endpoint 8
  localparam int LINK_BITS = 64;
  localparam int LINK_PORTS = 9;
  localparam logic [3:0] SPINE_PORT = 4'd8;

  // Refine engine outstanding reads, and so the depth of each bank's response queue
  localparam int READ_CREDITS = 8;

  // Link word kinds
  typedef enum logic [1:0] {
    KIND_DATA = 2'd0,
    KIND_ACCESS = 2'd1,
    KIND_CONTROL = 2'd2,
    KIND_STATUS = 2'd3
  } link_kind_t;

  // Control opcodes, bits [63:60] of a KIND_CONTROL word
  localparam logic [3:0] OP_TRANSFORM = 4'h1;
  localparam logic [3:0] OP_LAST_PASS = 4'h2;
  localparam logic [3:0] OP_PATH_GEOMETRY = 4'h3;
  localparam logic [3:0] OP_PATH_AMPLITUDE = 4'h4;
  localparam logic [3:0] OP_REBUILD = 4'h5;
  localparam logic [3:0] OP_CREDIT = 4'h6;
  localparam logic [3:0] OP_REPORT = 4'h7;
  localparam logic [3:0] OP_PEAK = 4'h8;

  // Access opcodes, bit [63] of a KIND_ACCESS word from the spine
  localparam logic ACCESS_READ = 1'b0;
  localparam logic ACCESS_WRITE = 1'b1;

  // Status codes, bits [63:60] of a KIND_STATUS word from a bank
  localparam logic [3:0] STATUS_PASSES_DONE = 4'h1;
  localparam logic [3:0] STATUS_TRANSFORM_DONE = 4'h2;
  localparam logic [3:0] STATUS_REBUILD_DONE = 4'h3;

  // Bin coordinates: delay 5, angle 6, Doppler 3
  typedef struct packed {
    logic [4:0] delay;
    logic [5:0] angle;
    logic [2:0] doppler;
  } bin_t;

  typedef struct packed {
    logic signed [SAMPLE_BITS-1:0] q;
    logic signed [SAMPLE_BITS-1:0] i;
  } sample_t;

  function automatic logic [2:0] bank_of_delay(input logic [4:0] delay);
    return delay[4:2];
  endfunction

endpackage
