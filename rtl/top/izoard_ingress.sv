// ===========================================================================
// izoard_ingress.sv  Ingress skid register and ready control
// ===========================================================================

module izoard_ingress
  import izoard_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  // Ingress port
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [1:0]   in_type,
  input  logic [3:0]   in_lane_valid,
  input  logic [255:0] in_key,
  input  logic [127:0] in_row_id,

  // Beat to the hash stage
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [1:0]   beat_type,
  output logic [3:0]   beat_lane_valid,
  output logic [255:0] beat_key,
  output logic [127:0] beat_row_id,

  // Command and drain state
  input  logic         hash_config,
  input  logic         clear_leave,
  input  logic         drained,
  output logic         busy
);

  localparam int BEAT_WIDTH = 2 + 4 + 256 + 128;

  logic                  accept;
  logic                  take;
  logic                  main_load;
  logic                  skid_load;
  logic                  main_free;
  logic                  main_valid;
  logic                  skid_valid;
  logic                  skid_valid_next;
  logic                  hold;
  logic                  config_accept;
  logic                  config_ahead;
  logic [BEAT_WIDTH-1:0] port_beat;
  logic [BEAT_WIDTH-1:0] main_beat;
  logic [BEAT_WIDTH-1:0] skid_beat;

  assign port_beat = {in_type, in_lane_valid, in_key, in_row_id};

  assign accept    = in_valid && in_ready;
  assign take      = main_valid && beat_ready;
  assign main_free = !main_valid || take;

  // The data registers load only while a beat can arrive. They are
  // qualified by in_ready rather than in_valid, so that the port's late
  // input reaches no clock gate enable.
  assign main_load = main_free && (skid_valid || in_ready);

  // Main register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
    end else if (main_free) begin
      main_valid <= skid_valid || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      main_beat <= skid_valid ? skid_beat : port_beat;
    end
  end

  // Skid register
  assign skid_valid_next = !main_free && (skid_valid || accept);
  assign skid_load       = !skid_valid && !main_free && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_beat <= port_beat;
    end
  end

  assign {beat_type, beat_lane_valid, beat_key, beat_row_id} = main_beat;
  assign beat_valid = main_valid;

  // Drain hold after reset and after CLEAR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b1;
    end else if (clear_leave) begin
      hold <= 1'b1;
    end else if (drained) begin
      hold <= 1'b0;
    end
  end

  // Ready drops for every command until it has left the hash stage, so a
  // CLEAR is followed by no beat until the sweep ends.
  assign config_accept = accept && (in_type == BEAT_CONFIG);
  assign config_ahead  = (main_valid && (main_beat[BEAT_WIDTH-1 -: 2] == BEAT_CONFIG))
                      || (skid_valid && (skid_beat[BEAT_WIDTH-1 -: 2] == BEAT_CONFIG))
                      || hash_config;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !skid_valid_next && !config_accept && !config_ahead && !hold;
    end
  end

  // Anything held or owed here keeps the clock of the west side running
  assign busy = main_valid || skid_valid || hold || !in_ready;

endmodule
