// ===========================================================================
// izoard_slot_match.sv  Bank select, forward overlay and slot compare
// ===========================================================================

module izoard_slot_match #(
  parameter  int NB   = 8,
  parameter  int SLOT = 52,
  localparam int WORD = 2 * SLOT + 1
) (
  input  logic [NB-1:0]           read_select,
  input  logic [NB-1:0][WORD-1:0] read_data,
  input  logic                    forward_hit,
  input  logic [WORD-1:0]         forward_word,
  input  logic [SLOT-2:0]         quotient,
  output logic [WORD-1:0]         word,
  output logic [1:0]              slot_valid,
  output logic [1:0]              slot_match
);

  logic [WORD-1:0] bank_word;

  // One-hot bank select
  always_comb begin
    bank_word = '0;
    for (int b = 0; b < NB; b++) begin
      bank_word = bank_word | ({WORD{read_select[b]}} & read_data[b]);
    end
  end

  // Youngest in-flight insert replaces the read data
  assign word = forward_hit ? forward_word : bank_word;

  // Slot compares
  assign slot_valid[0] = word[SLOT-1];
  assign slot_valid[1] = word[2*SLOT-1];
  assign slot_match[0] = slot_valid[0] && (word[SLOT-2:0] == quotient);
  assign slot_match[1] = slot_valid[1] && (word[2*SLOT-2:SLOT] == quotient);

endmodule
