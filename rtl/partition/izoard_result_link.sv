// ===========================================================================
// izoard_result_link.sv  Result queue, credits and result port register
// ===========================================================================

module izoard_result_link
  import izoard_partition_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    credit,
  input  logic                    first_push,
  input  logic [RESULT_WIDTH-1:0] first_entry,
  input  logic                    second_push,
  input  logic [RESULT_WIDTH-1:0] second_entry,
  output logic [3:0]              count,
  output logic                    idle,
  output logic                    res_valid,
  output logic [1:0]              res_type,
  output logic [HASH_WIDTH-1:0]   res_hash,
  output logic [ROW_WIDTH-1:0]    res_row_id
);

  logic [RESULT_WIDTH-1:0] head;
  logic                    empty;
  logic [3:0]              credits;
  logic                    send;

  izoard_result_queue #(
    .WIDTH (RESULT_WIDTH),
    .DEPTH (8)
  ) u_result_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .first_push  (first_push),
    .first_data  (first_entry),
    .second_push (second_push),
    .second_data (second_entry),
    .pop         (send),
    .head        (head),
    .empty       (empty),
    .count       (count)
  );

  // Result credits, held here and returned by the top
  assign send = !empty && (credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits + {3'b000, credit} - {3'b000, send};
    end
  end

  // Result port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_type  <= '0;
    end else begin
      res_valid <= send;
      if (send) begin
        res_type <= head[RESULT_WIDTH-1 -: 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      res_hash   <= head[ROW_WIDTH +: HASH_WIDTH];
      res_row_id <= head[ROW_WIDTH-1:0];
    end
  end

  assign idle = empty && !res_valid;

endmodule
