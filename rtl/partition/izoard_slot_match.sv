// ===========================================================================
// izoard_slot_match.sv  Bank select, forward overlay and slot compare
// ===========================================================================

// Each source word is compared on its own and the youngest source picks the
// result, so the overlay select does not wait in front of the compares.

module izoard_slot_match #(
  parameter  int NB   = 8,
  parameter  int SLOT = 52,
  localparam int WORD = 2 * SLOT + 1
) (
  input  logic [NB-1:0]           read_select,
  input  logic [NB-1:0][WORD-1:0] read_data,
  input  logic                    last_hit,
  input  logic [WORD-1:0]         last_word,
  input  logic                    forward_hit,
  input  logic [WORD-1:0]         forward_word,
  input  logic [SLOT-2:0]         quotient,
  output logic [WORD-1:0]         word,
  output logic [1:0]              slot_valid,
  output logic [1:0]              slot_match
);

  logic [WORD-1:0] bank_word;
  logic [1:0]      bank_valid;
  logic [1:0]      bank_match;
  logic [1:0]      last_valid;
  logic [1:0]      last_match;
  logic [1:0]      forward_valid;
  logic [1:0]      forward_match;
  logic            use_last;
  logic            use_forward;
  logic            use_bank;

  function automatic logic [1:0] valid_of(input logic [WORD-1:0] source);
    return {source[2*SLOT-1], source[SLOT-1]};
  endfunction

  function automatic logic [1:0] match_of(input logic [WORD-1:0] source, input logic [SLOT-2:0] key);
    return {source[2*SLOT-1] && (source[2*SLOT-2:SLOT] == key),
            source[SLOT-1] && (source[SLOT-2:0] == key)};
  endfunction

  // One-hot bank select
  always_comb begin
    bank_word = '0;
    for (int b = 0; b < NB; b++) begin
      bank_word = bank_word | ({WORD{read_select[b]}} & read_data[b]);
    end
  end

  // Slot compares of each source
  assign bank_valid    = valid_of(bank_word);
  assign bank_match    = match_of(bank_word, quotient);
  assign last_valid    = valid_of(last_word);
  assign last_match    = match_of(last_word, quotient);
  assign forward_valid = valid_of(forward_word);
  assign forward_match = match_of(forward_word, quotient);

  // Youngest in-flight insert replaces the read data: the one decided in
  // the cycle before, else the one forwarded from the bank queue. The
  // overlay is an AND-OR of one-hot selects rather than a priority mux.
  // With a mux, synthesis finds that the write-stage word holds its value
  // through last_word and gates it with an enable taken from the slot
  // compares, which is late.
  assign use_last    = last_hit;
  assign use_forward = !last_hit && forward_hit;
  assign use_bank    = !last_hit && !forward_hit;

  assign word       = ({WORD{use_last}} & last_word)
                    | ({WORD{use_forward}} & forward_word)
                    | ({WORD{use_bank}} & bank_word);
  assign slot_valid = ({2{use_last}} & last_valid)
                    | ({2{use_forward}} & forward_valid)
                    | ({2{use_bank}} & bank_valid);
  assign slot_match = ({2{use_last}} & last_match)
                    | ({2{use_forward}} & forward_match)
                    | ({2{use_bank}} & bank_match);

endmodule
