// ===========================================================================
// izoard_bloom_stage.sv  Bloom filter read, test and update
// ===========================================================================

module izoard_bloom_stage
  import izoard_partition_pkg::*;
#(
  parameter int NB = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   sweep,
  input  logic [7:0]             sweep_address,

  // Input queue head
  input  logic                   row_issue,
  input  logic                   head_left,
  input  logic [HASH_WIDTH-1:0]  head_hash,
  input  logic [ROW_WIDTH-1:0]   head_row,
  output logic                   row_accept,

  // Bank right-read queues
  input  logic [NB-1:0][1:0]     right_count,
  output logic [NB-1:0]          right_push,
  output logic [RIGHT_WIDTH-1:0] right_entry,
  output logic                   busy,

  // Macro
  output logic                   sram_chip_enable,
  output logic                   sram_write_enable,
  output logic [7:0]             sram_address,
  output logic [63:0]            sram_write_data,
  input  logic [63:0]            sram_read_data,

  // Events
  output logic                   right_row,
  output logic                   left_row,
  output logic                   bloom_skip
);

  logic [NB-1:0]         head_bank;
  logic [NB-1:0]         right_room;
  logic                  stage_valid;
  logic                  stage_left;
  logic [HASH_WIDTH-1:0] stage_hash;
  logic [ROW_WIDTH-1:0]  stage_row;
  logic [NB-1:0]         stage_bank;
  logic                  write_back;
  logic [63:0]           mask;
  logic                  miss;

  // Room in the head's bank, counting the row in this stage
  assign head_bank = NB'(1) << hash_bank(head_hash, NB);

  always_comb begin
    for (int b = 0; b < NB; b++) begin
      right_room[b] = (right_count[b] == 2'd0) ||
                      ((right_count[b] == 2'd1) && !(stage_valid && stage_bank[b]));
    end
  end

  // A right row writes its word back in the next cycle
  assign write_back = stage_valid && !stage_left;
  assign row_accept = |(head_bank & right_room) && !write_back;

  // Stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= row_issue;
    end
  end

  always_ff @(posedge clk) begin
    stage_left <= head_left;
    stage_hash <= head_hash;
    stage_row  <= head_row;
    stage_bank <= head_bank;
  end

  // Bit positions h[13:8], h[19:14], h[25:20]
  assign mask = (64'd1 << stage_hash[13:8]) | (64'd1 << stage_hash[19:14]) | (64'd1 << stage_hash[25:20]);
  assign miss = |(mask & ~sram_read_data);

  // Macro, word h[7:0]
  assign sram_chip_enable  = sweep || row_issue || write_back;
  assign sram_write_enable = sweep || write_back;
  assign sram_write_data   = write_back ? (sram_read_data | mask) : '0;

  always_comb begin
    if (sweep) begin
      sram_address = sweep_address;
    end else if (write_back) begin
      sram_address = stage_hash[7:0];
    end else begin
      sram_address = head_hash[7:0];
    end
  end

  // Right-read queue write
  assign right_push  = {NB{stage_valid}} & stage_bank;
  assign right_entry = {stage_left && miss, stage_hash, stage_row};
  assign busy        = stage_valid;

  assign right_row  = stage_valid && !stage_left;
  assign left_row   = stage_valid && stage_left;
  assign bloom_skip = stage_valid && stage_left && miss;

endmodule
