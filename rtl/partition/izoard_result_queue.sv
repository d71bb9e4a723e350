// ===========================================================================
// izoard_result_queue.sv  Result queue with two write ports
// ===========================================================================

module izoard_result_queue #(
  parameter  int WIDTH   = 95,
  parameter  int DEPTH   = 8,
  localparam int POINTER = $clog2(DEPTH),
  localparam int COUNT   = $clog2(DEPTH + 1)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             first_push,
  input  logic [WIDTH-1:0] first_data,
  input  logic             second_push,
  input  logic [WIDTH-1:0] second_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic [COUNT-1:0] count
);

  logic [WIDTH-1:0]   store [DEPTH];
  logic [POINTER-1:0] read_pointer;
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] next_pointer;
  logic [WIDTH-1:0]   lead_data;
  logic [WIDTH-1:0]   even_data;
  logic [WIDTH-1:0]   odd_data;
  logic               lead_push;
  logic               both_push;
  logic [1:0]         push_count;

  assign head  = store[read_pointer];
  assign empty = (count == '0);

  // The first port takes the lower entry when both write
  assign next_pointer = write_pointer + 1'b1;
  assign lead_push    = first_push || second_push;
  assign both_push    = first_push && second_push;
  assign lead_data    = first_push ? first_data : second_data;
  assign push_count   = {1'b0, first_push} + {1'b0, second_push};

  // Two pushes land in one even and one odd entry, so each entry takes its
  // data from one of two lanes only
  assign even_data = write_pointer[0] ? second_data : lead_data;
  assign odd_data  = write_pointer[0] ? lead_data : second_data;

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER'(push_count);
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT'(push_count) - COUNT'(pop);
    end
  end

  // Store
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if ((lead_push && (write_pointer == POINTER'(i))) || (both_push && (next_pointer == POINTER'(i)))) begin
        store[i] <= (i % 2 == 0) ? even_data : odd_data;
      end
    end
  end

endmodule
