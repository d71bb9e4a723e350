// ===========================================================================
// izoard_spill_lane.sv  Spill and response lane with key recovery
// ===========================================================================

module izoard_spill_lane
  import izoard_pkg::*;
#(
  parameter int PARTITIONS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,

  // Merge queue heads
  input  logic [PARTITIONS-1:0] head_valid,
  input  logic [1:0]            head_type [PARTITIONS],
  input  logic [60:0]           head_hash [PARTITIONS],
  input  logic [31:0]           head_row_id [PARTITIONS],
  output logic [PARTITIONS-1:0] pop,

  // Top response source
  input  logic                  response_valid,
  input  logic [31:0]           response_value,
  input  logic [31:0]           response_row_id,
  output logic                  response_pop,

  // Spill port
  output logic                  spill_valid,
  input  logic                  spill_ready,
  output logic [1:0]            spill_type,
  output logic [63:0]           spill_key,
  output logic [31:0]           spill_row_id,

  // Spill of a row transferred this cycle
  output logic                  spilled,
  output logic                  busy
);

  localparam int SOURCES = PARTITIONS + 1;

  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] masked;
  logic [SOURCES-1:0] candidates;
  logic [SOURCES-1:0] grant;
  logic               found;
  logic               passed;
  logic [SOURCES-1:0] above;
  logic [SOURCES-1:0] mask;
  logic               load_select;
  logic               load_output;
  logic               select_valid;
  logic [1:0]         select_type;
  logic [3:0]         select_source;
  logic [60:0]        select_hash;
  logic [31:0]        select_row_id;
  logic [1:0]         grant_type;
  logic [3:0]         grant_source;
  logic [60:0]        grant_hash;
  logic [31:0]        grant_row_id;
  logic               response;
  logic [63:0]        recovered_key;
  logic [1:0]         spill_type_n;
  logic [63:0]        spill_key_n;
  logic [31:0]        spill_row_id_n;

  // Requests
  always_comb begin
    for (int k = 0; k < PARTITIONS; k++) begin
      request[k] = head_valid[k] && (head_type[k] != RES_EMIT);
    end
    request[PARTITIONS] = response_valid;
  end

  // Round robin grant from the source after the last one served
  assign masked = request & mask;

  assign candidates = (|masked) ? masked : request;

  always_comb begin
    found = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      grant[s] = candidates[s] && !found;
      found = found || candidates[s];
    end
  end

  always_comb begin
    passed = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      above[s] = passed;
      passed = passed || grant[s];
    end
  end

  // Granted beat
  always_comb begin
    grant_type   = grant[PARTITIONS] ? RES_RESPONSE : 2'd0;
    grant_source = grant[PARTITIONS] ? 4'(PARTITIONS) : 4'd0;
    grant_hash   = {61{grant[PARTITIONS]}} & {29'd0, response_value};
    grant_row_id = {32{grant[PARTITIONS]}} & response_row_id;
    for (int k = 0; k < PARTITIONS; k++) begin
      grant_type   = grant_type   | ({2{grant[k]}} & head_type[k]);
      grant_source = grant_source | ({4{grant[k]}} & 4'(k));
      grant_hash   = grant_hash   | ({61{grant[k]}} & head_hash[k]);
      grant_row_id = grant_row_id | ({32{grant[k]}} & head_row_id[k]);
    end
  end

  // Select register, then the output register with key recovery between
  assign load_output = !spill_valid || spill_ready;
  assign load_select = !select_valid || load_output;

  assign pop          = grant[PARTITIONS-1:0] & {PARTITIONS{load_select}};
  assign response_pop = grant[PARTITIONS] && load_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      mask         <= '0;
    end else if (load_select) begin
      select_valid <= |request;
      if (|request) begin
        mask <= above;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_select && (|request)) begin
      select_type   <= grant_type;
      select_source <= grant_source;
      select_hash   <= grant_hash;
      select_row_id <= grant_row_id;
    end
  end

  assign response      = (select_type == RES_RESPONSE);
  assign recovered_key = key_unhash({select_source[2:0], select_hash});

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      spill_valid <= 1'b0;
    end else if (load_output) begin
      spill_valid <= select_valid;
    end
  end

  // Held as the complement, so the kit's inverted flip-flop output drives
  // the port directly
  always_ff @(posedge clk) begin
    if (load_output && select_valid) begin
      spill_type_n   <= ~select_type;
      spill_key_n    <= ~(response ? {32'd0, select_hash[31:0]} : recovered_key);
      spill_row_id_n <= ~(response ? {select_source, select_row_id[27:0]} : select_row_id);
    end
  end

  assign spill_type   = ~spill_type_n;
  assign spill_key    = ~spill_key_n;
  assign spill_row_id = ~spill_row_id_n;

  assign spilled = spill_valid && spill_ready && ((spill_type == RES_RIGHT_SPILL) || (spill_type == RES_LEFT_SPILL));
  assign busy    = select_valid || spill_valid;

endmodule
