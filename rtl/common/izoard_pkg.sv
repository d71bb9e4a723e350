// ===========================================================================
// izoard_pkg.sv  Shared codes and the key hash
// ===========================================================================

package izoard_pkg;

  // Beat types
  localparam logic [1:0] BEAT_RIGHT    = 2'd0;
  localparam logic [1:0] BEAT_LEFT     = 2'd1;
  localparam logic [1:0] BEAT_CONFIG   = 2'd2;
  localparam logic [1:0] BEAT_RESERVED = 2'd3;

  // Partition request types
  localparam logic [1:0] REQ_RIGHT   = 2'd0;
  localparam logic [1:0] REQ_LEFT    = 2'd1;
  localparam logic [1:0] REQ_COMMAND = 2'd2;

  // Result and spill types
  localparam logic [1:0] RES_EMIT        = 2'd0;
  localparam logic [1:0] RES_RIGHT_SPILL = 2'd1;
  localparam logic [1:0] RES_LEFT_SPILL  = 2'd2;
  localparam logic [1:0] RES_RESPONSE    = 2'd3;

  // Command codes
  localparam logic [7:0] CMD_CLEAR         = 8'h01;
  localparam logic [7:0] CMD_READ_COUNTERS = 8'h02;

  // Counter counts
  localparam int PARTITION_COUNTERS = 10;
  localparam int TOP_COUNTERS       = 8;

  // Link credits
  localparam int REQUEST_CREDITS = 8;
  localparam int RESULT_CREDITS  = 12;

  // Scan chains
  localparam int PARTITION_SCAN_CHAINS = 10;
  localparam int TOP_SCAN_CHAINS       = 20;
  localparam int SCAN_CHAINS           = 8 * PARTITION_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Hash h = M k
  function automatic logic [63:0] key_hash(input logic [63:0] key);
    logic [63:0] x;
    x = key;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  // Inverse hash k = M^-1 h
  function automatic logic [63:0] key_unhash(input logic [63:0] hash);
    logic [63:0] x;
    x = hash;
    x = x ^ (x << 17) ^ (x << 34) ^ (x << 51);
    x = x ^ (x >> 7) ^ (x >> 14) ^ (x >> 21) ^ (x >> 28) ^ (x >> 35) ^ (x >> 42) ^ (x >> 49) ^ (x >> 56) ^ (x >> 63);
    x = x ^ (x << 13) ^ (x << 26) ^ (x << 39) ^ (x << 52);
    return x;
  endfunction

endpackage
