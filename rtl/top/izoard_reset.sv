// ===========================================================================
// izoard_reset.sv  Reset synchronizer and partition reset stretch
// ===========================================================================

module izoard_reset #(
  parameter int PARTITIONS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  output logic                  top_rst_n,
  output logic                  port_rst_n,
  output logic [PARTITIONS-1:0] partition_rst_n,
  output logic                  credit_enable
);

  logic       reset_sync_n;
  logic [3:0] stretch;
  logic       stretch_update;

  // Synchronizer and top reset register
  izoard_sync u_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (reset_sync_n)
  );

  always_ff @(posedge clk) begin
    top_rst_n <= reset_sync_n;
  end

  // The port handshake registers reset from the earlier of the two, so the
  // ports go quiet one cycle sooner.
  assign port_rst_n = reset_sync_n && top_rst_n;

  // Stretch count, saturating at 15, partition resets released 8 cycles
  // after the top reset, and the result credit start. They load together
  // from the top reset until the credits start, and then hold. Result
  // credits start once every partition is out of reset and has registered
  // its reset pin, so no credit pulse meets a partition in reset.
  assign stretch_update = !top_rst_n || !credit_enable;

  always_ff @(posedge clk) begin
    if (stretch_update) begin
      if (!top_rst_n) begin
        stretch <= '0;
      end else if (stretch != 4'd15) begin
        stretch <= stretch + 4'd1;
      end
      for (int k = 0; k < PARTITIONS; k++) begin
        partition_rst_n[k] <= top_rst_n && stretch[3];
      end
      credit_enable <= top_rst_n && (stretch == 4'd15);
    end
  end

endmodule
