// ===========================================================================
// izoard_capture_control.sv  Launch and capture pulse controller
// ===========================================================================

module izoard_capture_control (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic scan_en,
  output logic pulse_enable
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    LAUNCH  = 2'd1,
    CAPTURE = 2'd2
  } state_t;

  logic   reset_n;
  logic   scan_en_sync;
  logic   armed;
  state_t state;

  // Own synchronizers
  izoard_sync u_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (reset_n)
  );

  izoard_sync u_scan_enable_sync (
    .clk      (clk),
    .data_in  (scan_en),
    .data_out (scan_en_sync)
  );

  // Shift seen since the last capture
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed <= 1'b0;
    end else if (scan_en_sync) begin
      armed <= 1'b1;
    end else if (state == IDLE && scan_mode) begin
      armed <= 1'b0;
    end
  end

  // Two pulses per fall of scan_en
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (armed && !scan_en_sync && scan_mode) begin
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          state <= CAPTURE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign pulse_enable = (state == LAUNCH) || (state == CAPTURE);

endmodule
