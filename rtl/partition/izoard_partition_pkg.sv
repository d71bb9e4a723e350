// ===========================================================================
// izoard_partition_pkg.sv  Partition hash fields and entry widths
// ===========================================================================

package izoard_partition_pkg;

  // Entry widths
  localparam int HASH_WIDTH     = 61;
  localparam int ROW_WIDTH      = 32;
  localparam int REQUEST_WIDTH  = 2 + HASH_WIDTH + ROW_WIDTH;
  localparam int RESULT_WIDTH   = 2 + HASH_WIDTH + ROW_WIDTH;
  localparam int RIGHT_WIDTH    = 1 + HASH_WIDTH + ROW_WIDTH;
  localparam int DISTINCT_WIDTH = HASH_WIDTH + ROW_WIDTH;

  // Slot of {valid, quotient}
  function automatic int slot_width(input int banks);
    return (banks == 8) ? 52 : 55;
  endfunction

  // Each field function reads only some bits of the hash
  /* verilator lint_off UNUSEDSIGNAL */

  // Bank by range reduction, or h[60:58] for eight banks
  function automatic logic [3:0] hash_bank(input logic [60:0] hash, input int banks);
    logic [11:0] product;
    product = 12'(hash[60:53]) * 12'(banks);
    if (banks == 8) begin
      return {1'b0, hash[60:58]};
    end
    return product[11:8];
  endfunction

  // Bucket within a table
  function automatic logic [6:0] hash_bucket(input logic [60:0] hash, input int banks);
    return (banks == 8) ? hash[57:51] : hash[52:46];
  endfunction

  // Quotient, zero-extended to the wider form
  function automatic logic [53:0] hash_quotient(input logic [60:0] hash, input int banks);
    return (banks == 8) ? {3'b000, hash[50:0]} : {hash[60:53], hash[45:0]};
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

endpackage
