// ===========================================================================
// izoard_round_robin.sv  Round-robin pick over eligible banks
// ===========================================================================

module izoard_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] eligible,
  input  logic             advance,
  output logic [WIDTH-1:0] choice
);

  logic [WIDTH-1:0] after_pointer;
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] upper_first;
  logic [WIDTH-1:0] lower_first;

  // Lowest eligible bank at or after the pointer, else the lowest
  assign upper       = eligible & after_pointer;
  assign upper_first = upper & (~upper + 1'b1);
  assign lower_first = eligible & (~eligible + 1'b1);
  assign choice      = (upper != '0) ? upper_first : lower_first;

  // Pointer as a mask of the banks above the last grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_pointer <= '1;
    end else if (advance) begin
      after_pointer <= ~((choice << 1) - 1'b1);
    end
  end

endmodule
