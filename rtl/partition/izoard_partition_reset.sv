// ===========================================================================
// izoard_partition_reset.sv  Reset pin register and fan-out tree
// ===========================================================================

// Each leaf register drives one region of the partition, so no single flop
// carries the whole reset load.

module izoard_partition_reset #(
  parameter int LEAVES = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [LEAVES-1:0] leaf_rst_n
);

  logic pin_rst_n;

  always_ff @(posedge clk) begin
    pin_rst_n  <= rst_n;
    leaf_rst_n <= {LEAVES{pin_rst_n}};
  end

endmodule
