// ===========================================================================
// izoard_config_decoder.sv  Beat type and command decoder
// ===========================================================================

module izoard_config_decoder
  import izoard_pkg::*;
(
  input  logic [1:0] beat_type,
  input  logic [7:0] code,
  output logic       rows,
  output logic       command,
  output logic       clear,
  output logic       read_counters,
  output logic       unknown,
  output logic       reserved
);

  logic config_beat;

  assign config_beat   = (beat_type == BEAT_CONFIG);
  assign rows          = (beat_type == BEAT_RIGHT) || (beat_type == BEAT_LEFT);
  assign clear         = config_beat && (code == CMD_CLEAR);
  assign read_counters = config_beat && (code == CMD_READ_COUNTERS);
  assign command       = clear || read_counters;
  assign unknown       = config_beat && !command;
  assign reserved      = (beat_type == BEAT_RESERVED);

endmodule
