// ===========================================================================
// izoard_request_control.sv  Input queue, commands, sweep and credits
// ===========================================================================

module izoard_request_control
  import izoard_pkg::*;
  import izoard_partition_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Pin-registered request
  input  logic                  request_valid,
  input  logic [1:0]            request_type,
  input  logic [HASH_WIDTH-1:0] request_hash,
  input  logic [ROW_WIDTH-1:0]  request_row,

  // Pipeline state
  input  logic                  pipeline_empty,
  input  logic                  row_accept,
  input  logic                  response_room,

  // Head row to the Bloom stage
  output logic                  row_issue,
  output logic                  head_left,
  output logic [HASH_WIDTH-1:0] head_hash,
  output logic [ROW_WIDTH-1:0]  head_row,

  output logic                  side,
  output logic                  sweep,
  output logic [7:0]            sweep_address,
  output logic                  counter_clear,

  // Counter responses
  output logic                  response_push,
  output logic [3:0]            response_index,
  output logic                  response_last,

  output logic                  request_credit,
  output logic                  idle
);

  logic [1:0]            head_type;
  logic                  queue_empty;
  // The credit loop bounds the queue, so its fill level is not read
  /* verilator lint_off UNUSEDSIGNAL */
  logic                  queue_full;
  logic [3:0]            queue_count;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  pop;

  logic                  drained;
  logic                  head_command;
  logic                  head_coded;
  logic                  command_ready;
  logic                  clear_start;
  logic                  counters_done;
  logic                  command_done;
  logic                  sweep_command;
  logic                  sweep_end;

  logic [3:0]            credit_total;
  logic [3:0]            credit_backlog;

  // Input queue
  izoard_fifo #(
    .WIDTH (REQUEST_WIDTH),
    .DEPTH (REQUEST_CREDITS)
  ) u_input_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (request_valid),
    .push_data ({request_type, request_hash, request_row}),
    .pop       (pop),
    .head      ({head_type, head_hash, head_row}),
    .empty     (queue_empty),
    .full      (queue_full),
    .count     (queue_count)
  );

  assign head_left    = head_type[0];
  assign head_command = head_type[1];

  // Only type 2 carries a code; type 3 retires with no action
  assign head_coded   = (head_type == REQ_COMMAND);

  // A row of the other side waits for the drain
  assign row_issue = !queue_empty && !head_command && !sweep && (head_left == side || drained) && row_accept;

  // Commands act once the pipeline has drained
  assign command_ready = !queue_empty && head_command && drained && !sweep;
  assign clear_start   = command_ready && head_coded && (head_row[7:0] == CMD_CLEAR);
  assign response_push = command_ready && head_coded && (head_row[7:0] == CMD_READ_COUNTERS) && response_room;
  assign response_last = (response_index == 4'(PARTITION_COUNTERS - 1));
  assign counters_done = response_push && response_last;
  assign command_done  = command_ready
                      && (!head_coded || ((head_row[7:0] != CMD_CLEAR) && (head_row[7:0] != CMD_READ_COUNTERS)));
  assign sweep_end     = sweep && (sweep_address == 8'hff);
  assign counter_clear = clear_start;

  // CLEAR leaves the queue only when its sweep ends
  assign pop = row_issue || counters_done || command_done || (sweep_end && sweep_command);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side           <= 1'b0;
      drained        <= 1'b0;
      sweep          <= 1'b1;
      sweep_address  <= '0;
      sweep_command  <= 1'b0;
      response_index <= '0;
    end else begin
      drained <= pipeline_empty && !row_issue;
      if (row_issue) begin
        side <= head_left;
      end
      if (clear_start) begin
        sweep         <= 1'b1;
        sweep_command <= 1'b1;
      end else if (sweep_end) begin
        sweep <= 1'b0;
      end
      if (sweep) begin
        sweep_address <= sweep_address + 1'b1;
      end
      if (counters_done) begin
        response_index <= '0;
      end else if (response_push) begin
        response_index <= response_index + 1'b1;
      end
    end
  end

  // Request credits, one per freed entry, all eight after the reset sweep
  assign credit_total = credit_backlog + {3'b000, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_backlog <= '0;
      request_credit <= 1'b0;
    end else begin
      request_credit <= (credit_total != '0);
      credit_backlog <= credit_total - {3'b000, credit_total != '0}
                      + ((sweep_end && !sweep_command) ? 4'(REQUEST_CREDITS) : 4'd0);
    end
  end

  assign idle = queue_empty && !request_valid && (credit_backlog == '0) && !request_credit;

endmodule
