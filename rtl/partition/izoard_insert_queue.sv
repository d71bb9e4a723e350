// ===========================================================================
// izoard_insert_queue.sv  Bank insert queue with visible entries
// ===========================================================================

// An entry is stored by write, which the compare stage raises before its
// decision, and committed by push. The entry at the write pointer is always
// free when write is raised, because every read that can insert reserved it.

module izoard_insert_queue #(
  parameter  int WORD_WIDTH = 105,
  parameter  int DEPTH      = 4,
  localparam int POINTER    = $clog2(DEPTH),
  localparam int COUNT      = $clog2(DEPTH + 1)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        write,
  input  logic                        push,
  input  logic [7:0]                  push_address,
  input  logic [WORD_WIDTH-1:0]       push_word,
  input  logic                        pop,
  input  logic                        head_enable,
  output logic [7:0]                  head_address,
  output logic [WORD_WIDTH-1:0]       head_word,
  output logic [DEPTH-1:0]            entry_valid,
  output logic [DEPTH-1:0][7:0]       entry_address,
  output logic [POINTER-1:0]          write_index,
  input  logic [DEPTH-1:0]            forward_select,
  output logic [WORD_WIDTH-1:0]       forward_word,
  output logic [COUNT-1:0]            count,
  output logic                        empty
);

  logic [DEPTH-1:0][WORD_WIDTH-1:0] store_word;
  logic [POINTER-1:0]               read_pointer;
  logic [POINTER-1:0]               write_pointer;
  logic [DEPTH-1:0]                 head_select;

  function automatic logic [POINTER-1:0] advance(input logic [POINTER-1:0] pointer);
    if (pointer == POINTER'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  assign write_index = write_pointer;
  assign empty       = (count == '0);

  // Head, forced to zero while head_enable is low
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      head_select[i] = head_enable && (read_pointer == POINTER'(i));
    end
  end

  always_comb begin
    head_word    = '0;
    head_address = '0;
    forward_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_word    = head_word | ({WORD_WIDTH{head_select[i]}} & store_word[i]);
      head_address = head_address | ({8{head_select[i]}} & entry_address[i]);
      forward_word = forward_word | ({WORD_WIDTH{forward_select[i]}} & store_word[i]);
    end
  end

  // Pointers, count and valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      entry_valid   <= '0;
    end else begin
      if (push) begin
        write_pointer              <= advance(write_pointer);
        entry_valid[write_pointer] <= 1'b1;
      end
      if (pop) begin
        read_pointer              <= advance(read_pointer);
        entry_valid[read_pointer] <= 1'b0;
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
      store_word[write_pointer]    <= push_word;
      entry_address[write_pointer] <= push_address;
    end
  end

endmodule
