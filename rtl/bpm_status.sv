// ============================================================================
// bpm_status.sv  Drop counter and sticky error flags
// ============================================================================

module bpm_status (
  input  logic        clk_half,
  input  logic        half_reset,
  input  logic        clk_quarter,
  input  logic        quarter_reset,

  // U-plane events (clk_half)
  input  logic        scatter_drop,
  input  logic        framing_drop,
  input  logic        framing_error,
  input  logic        framing_beyond,

  // Stream events (clk_quarter)
  input  logic        range_error,
  input  logic        record_error,
  input  logic        packet_error,
  input  logic        status_clear,

  // Strobe fault, held four core cycles (clk_core)
  input  logic        overrun,

  output logic [15:0] cp_drop_count,
  output logic [3:0]  cp_error
);

  // ==========================================================================
  // U-plane events in clk_half
  // ==========================================================================
  // Drops are summed in a running count that clk_quarter reads as a
  // difference, because two clk_half cycles pass per clk_quarter cycle. A
  // framing error is held two clk_half cycles, so exactly one clk_quarter edge
  // sees it.

  logic [2:0] drop_total;
  logic       framing_now;
  logic       framing_last;

  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      drop_total   <= 3'd0;
      framing_now  <= 1'b0;
      framing_last <= 1'b0;
    end
    else begin
      drop_total   <= drop_total + 3'(scatter_drop) + 3'(framing_drop);
      framing_now  <= framing_error || framing_beyond;
      framing_last <= framing_now;
    end
  end

  // ==========================================================================
  // Samples in clk_quarter
  // ==========================================================================

  logic [2:0] drop_sample;
  logic [2:0] drop_seen;
  logic       framing_sample;
  logic       overrun_sample;

  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      drop_sample    <= 3'd0;
      drop_seen      <= 3'd0;
      framing_sample <= 1'b0;
      overrun_sample <= 1'b0;
    end
    else begin
      drop_sample    <= drop_total;
      drop_seen      <= drop_sample;
      framing_sample <= framing_now || framing_last;
      overrun_sample <= overrun;
    end
  end

  // ==========================================================================
  // Drop counter
  // ==========================================================================
  // A clear keeps the drops of its own cycle, so no event is lost

  logic [15:0] drop_count;
  logic [2:0]  drop_increment;
  logic [16:0] drop_sum;

  assign drop_increment = drop_sample - drop_seen;
  assign drop_sum       = {1'b0, drop_count} + 17'(drop_increment);

  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      drop_count <= 16'd0;
    end
    else if (status_clear) begin
      drop_count <= 16'(drop_increment);
    end
    else if (drop_sum[16]) begin
      drop_count <= 16'hffff;
    end
    else begin
      drop_count <= drop_sum[15:0];
    end
  end

  // ==========================================================================
  // Error flags
  // ==========================================================================

  logic [3:0] error_flags;
  logic [3:0] error_event;

  assign error_event = {packet_error, framing_sample, range_error || record_error, overrun_sample};

  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      error_flags <= 4'd0;
    end
    else if (status_clear) begin
      error_flags <= error_event;
    end
    else begin
      error_flags <= error_flags | error_event;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  // Both read zero from the edge that drops cp_ready, one cycle before the
  // registers themselves clear

  assign cp_drop_count = quarter_reset ? 16'd0 : drop_count;
  assign cp_error      = quarter_reset ? 4'd0 : error_flags;

endmodule
