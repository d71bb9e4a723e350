// ===========================================================================
// izoard_staged_queue.sv  FIFO whose entry is stored before its commit
// ===========================================================================

// The writer stores into the entry at the write pointer with write, which it
// raises a cycle early from registered state, and commits it with push. A
// reservation upstream keeps that entry free whenever write is raised.

module izoard_staged_queue #(
  parameter  int WIDTH   = 8,
  parameter  int DEPTH   = 2,
  localparam int POINTER = (DEPTH > 1) ? $clog2(DEPTH) : 1,
  localparam int COUNT   = $clog2(DEPTH + 1)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic [COUNT-1:0] count
);

  logic [WIDTH-1:0]   store [DEPTH];
  logic [POINTER-1:0] read_pointer;
  logic [POINTER-1:0] write_pointer;

  function automatic logic [POINTER-1:0] advance(input logic [POINTER-1:0] pointer);
    if (pointer == POINTER'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  assign head  = store[read_pointer];
  assign empty = (count == '0);

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Store
  always_ff @(posedge clk) begin
    if (write) begin
      store[write_pointer] <= push_data;
    end
  end

endmodule
