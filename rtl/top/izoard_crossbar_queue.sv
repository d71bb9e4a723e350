// ===========================================================================
// izoard_crossbar_queue.sv  Request queue with four write ports
// ===========================================================================

module izoard_crossbar_queue #(
  parameter int DEPTH = 8,
  parameter int DATA_WIDTH = 93
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Write side
  input  logic                  write,
  input  logic [3:0]            destination,
  input  logic [4:1]            need,
  input  logic [1:0]            write_type,
  input  logic [DATA_WIDTH-1:0] write_data [4],
  output logic [4:1]            room,

  // Read side
  input  logic                  pop,
  output logic                  nonempty,
  output logic [1:0]            head_type,
  output logic [DATA_WIDTH-1:0] head_data
);

  localparam int POINTER = $clog2(DEPTH);
  localparam int COUNT = $clog2(DEPTH + 1);

  logic [POINTER-1:0]    write_pointer;
  logic [POINTER-1:0]    read_pointer;
  logic [COUNT-1:0]      count;
  logic [COUNT-1:0]      count_next;
  logic                  pushed;
  logic [2:0]            write_count;
  logic [1:0]            rank [4];
  logic [1:0]            column_rank;
  logic [3:0]            column_select [4];
  logic [DATA_WIDTH-1:0] column_data [4];
  logic [POINTER-1:0]    offset;
  logic [DEPTH-1:0]      entry_write;
  logic [1:0]            store_type [DEPTH];
  logic [DATA_WIDTH-1:0] store_data [DEPTH];

  // Rank of each lane among the lanes sent here
  assign rank[0] = 2'd0;
  assign rank[1] = 2'(destination[0]);
  assign rank[2] = 2'(destination[0]) + 2'(destination[1]);
  assign rank[3] = 2'(destination[0]) + 2'(destination[1]) + 2'(destination[2]);

  assign write_count = 3'(need[1]) + 3'(need[2]) + 3'(need[3]) + 3'(need[4]);

  // Column buses. Entry e takes the lane whose rank equals its distance from
  // the write pointer, so entries e and e + 4 share one bus.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      column_rank = 2'(c) - write_pointer[1:0];
      column_data[c] = '0;
      for (int i = 0; i < 4; i++) begin
        column_select[c][i] = destination[i] && (rank[i] == column_rank);
        column_data[c] = column_data[c] | ({DATA_WIDTH{column_select[c][i]}} & write_data[i]);
      end
    end
  end

  // Entry write enables
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      offset = POINTER'(e) - write_pointer;
      entry_write[e] = write && (offset < POINTER'(4)) && need[int'(offset[1:0]) + 1];
    end
  end

  // Store
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (entry_write[e]) begin
        store_type[e] <= write_type;
        store_data[e] <= column_data[e % 4];
      end
    end
  end

  assign head_type = store_type[read_pointer];
  assign head_data = store_data[read_pointer];
  assign nonempty  = (count != '0);

  // Pointers, count and room, loaded together when a row comes or goes
  assign pushed     = write && need[1];
  assign count_next = count + (pushed ? COUNT'(write_count) : COUNT'(0)) - COUNT'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      room          <= '1;
    end else if (pushed || pop) begin
      write_pointer <= write_pointer + (pushed ? POINTER'(write_count) : POINTER'(0));
      read_pointer  <= read_pointer + POINTER'(pop);
      count         <= count_next;
      for (int n = 1; n <= 4; n++) begin
        room[n] <= (count_next <= COUNT'(DEPTH - n));
      end
    end
  end

endmodule
