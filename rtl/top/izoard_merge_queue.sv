// ===========================================================================
// izoard_merge_queue.sv  Result input register and egress merge queue
// ===========================================================================

module izoard_merge_queue
  import izoard_pkg::*;
#(
  parameter int DEPTH = RESULT_CREDITS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        credit_enable,

  // Partition result port
  input  logic        res_valid,
  output logic        res_credit,
  input  logic [1:0]  res_type,
  input  logic [60:0] res_hash,
  input  logic [31:0] res_row_id,

  // Queue head
  output logic        head_valid,
  output logic [1:0]  head_type,
  output logic [60:0] head_hash,
  output logic [31:0] head_row_id,
  input  logic        pop,

  // Status
  output logic        credits_pending,
  output logic        busy
);

  localparam int WIDTH = 2 + 61 + 32;
  localparam int COUNT = $clog2(DEPTH + 1);

  logic             input_valid;
  logic [WIDTH-1:0] input_data;
  logic             bypass;
  logic             stored;
  logic             empty;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [COUNT-1:0] count;
  logic [WIDTH-1:0] store [DEPTH];
  logic [WIDTH-1:0] head;
  logic [COUNT-1:0] pending;
  logic             send;
  logic             update;

  // Result input register, whose data loads with a result only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (res_valid) begin
      input_data <= {res_type, res_hash, res_row_id};
    end
  end

  // Merge queue with one-hot pointers. The input register is written into
  // the entry at the write pointer every cycle it holds a result, so the
  // store enable does not wait for the egress choice. A result that finds the
  // queue empty is offered from the input register and, if taken at once,
  // leaves the write pointer where it was.
  assign empty  = (count == '0);
  assign bypass = empty && pop;
  assign stored = input_valid && !bypass;

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (input_valid && write_select[e]) begin
        store[e] <= input_data;
      end
    end
  end

  // Head, from the input register while the queue is empty
  always_comb begin
    head = {WIDTH{empty}} & input_data;
    for (int e = 0; e < DEPTH; e++) begin
      head = head | ({WIDTH{!empty && read_select[e]}} & store[e]);
    end
  end

  assign head_valid = !empty || input_valid;
  assign {head_type, head_hash, head_row_id} = head;

  // Result credits, all of them owed after reset
  assign send = (pending != '0) && credit_enable;

  // Pointers, count and credits, loaded together while a result or a credit
  // moves
  assign update = input_valid || pop || send || res_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= '0;
      pending      <= COUNT'(DEPTH);
      res_credit   <= 1'b0;
    end else if (update) begin
      if (stored) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop && !empty) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count      <= count + COUNT'(stored) - COUNT'(pop && !empty);
      pending    <= pending + COUNT'(pop) - COUNT'(send);
      res_credit <= send;
    end
  end

  // Credits owed, for the root gate control. A pop already counts, so the
  // gate still opens in time for the credit pulse although this register
  // adds a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_pending <= 1'b1;
    end else begin
      credits_pending <= (pending != '0) || pop;
    end
  end

  assign busy = input_valid || !empty || credits_pending || res_credit;

endmodule
