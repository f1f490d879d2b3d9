// ============================================================================
// bpm_passthrough.sv  Three-stage uplink bus pipeline
// ============================================================================

module bpm_passthrough #(
  parameter int DATA_BITS = 288
) (
  input  logic                 ul_root,
  input  logic                 ul_reset,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic [DATA_BITS-1:0] in_data,
  output logic                 out_valid,
  output logic [DATA_BITS-1:0] out_data
);

  localparam int STAGES = 3;

  // ==========================================================================
  // Valid pipeline
  // ==========================================================================

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_enable;

  assign stage_enable = {stage_valid[STAGES-2:0], in_valid};

  always_ff @(posedge ul_root) begin
    if (ul_reset) begin
      stage_valid <= '0;
    end
    else begin
      stage_valid <= stage_enable;
    end
  end

  // ==========================================================================
  // Data stages
  // ==========================================================================
  // Each stage is clocked only when a valid word enters it, so an idle stage
  // holds the last valid word

  logic [DATA_BITS-1:0] stage_data [STAGES];

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic                 stage_clock;
    logic [DATA_BITS-1:0] stage_input;
    logic [DATA_BITS-1:0] stage_register;

    if (stage == 0) begin : g_first
      assign stage_input = in_data;
    end
    else begin : g_later
      assign stage_input = stage_data[stage-1];
    end

    bpm_clock_gate stage_gate (
      .clock       (ul_root),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clock (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      stage_register <= stage_input;
    end

    assign stage_data[stage] = stage_register;
  end

  assign out_valid = stage_valid[STAGES-1];
  assign out_data  = stage_data[STAGES-1];

endmodule
