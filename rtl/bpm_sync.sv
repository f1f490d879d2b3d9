// ============================================================================
// bpm_sync.sv  Two-stage synchronizer
// ============================================================================

module bpm_sync (
  input  logic clock,
  input  logic data_in,
  output logic data_out
);

  // The cells have an inverting output only, so the second stage restores the
  // polarity and each stage drives nothing but the next
  logic first_inverted;

  DFFHQNx1_ASAP7_75t_L first_stage (
    .CLK (clock),
    .D   (data_in),
    .QN  (first_inverted)
  );

  DFFHQNx1_ASAP7_75t_L second_stage (
    .CLK (clock),
    .D   (first_inverted),
    .QN  (data_out)
  );

endmodule
