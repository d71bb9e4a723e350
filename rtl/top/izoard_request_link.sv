// ===========================================================================
// izoard_request_link.sv  Request link register and credit count
// ===========================================================================

module izoard_request_link
  import izoard_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Crossbar queue head, and a row on its way to the queue
  input  logic        incoming,
  input  logic        nonempty,
  input  logic [1:0]  head_type,
  input  logic [92:0] head_data,
  output logic        pop,

  // Partition request port
  output logic        req_valid,
  input  logic        req_credit,
  output logic [1:0]  req_type,
  output logic [60:0] req_hash,
  output logic [31:0] req_row_id,

  // Status
  output logic        credits_home,
  output logic        clock_request
);

  localparam int COUNT = $clog2(REQUEST_CREDITS + 1);

  logic             credit_in;
  logic             busy;
  logic             update;
  logic [COUNT-1:0] credits;
  logic [1:0]       type_n;
  logic [60:0]      hash_n;
  logic [31:0]      row_id_n;

  // Credit input register. It loads every cycle, so that the long wire from
  // the partition meets a plain flop input.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= req_credit;
    end
  end

  assign pop = nonempty && ((credits != '0) || credit_in);

  // Credit count, zero after reset, and link valid, loaded only while a
  // credit or a request moves
  assign update = credit_in || pop || req_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits   <= '0;
      req_valid <= 1'b0;
    end else if (update) begin
      credits   <= credits + COUNT'(credit_in) - COUNT'(pop);
      req_valid <= pop;
    end
  end

  // The link register holds the complement, so the kit's inverted flip-flop
  // output drives each pin without an inverter.
  always_ff @(posedge clk) begin
    if (pop) begin
      type_n   <= ~head_type;
      hash_n   <= ~head_data[92:32];
      row_id_n <= ~head_data[31:0];
    end
  end

  assign req_type   = ~type_n;
  assign req_hash   = ~hash_n;
  assign req_row_id = ~row_id_n;

  assign credits_home = (credits == COUNT'(REQUEST_CREDITS)) && !credit_in && !req_valid;
  assign busy         = nonempty || !credits_home;

  // Partition clock request for the root gate control. A row in the hash
  // register already counts, so the gate still opens in time for the request
  // pin although this register adds a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_request <= 1'b1;
    end else begin
      clock_request <= incoming || busy;
    end
  end

endmodule
