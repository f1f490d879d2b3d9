// ============================================================================
// bpm_clock_mux.sv  Test clock multiplexer from standard cells
// ============================================================================

module bpm_clock_mux (
  input  logic test_mode,
  input  logic function_clock,
  input  logic test_clock,
  output logic clock_out
);

  logic function_select;

  INVx1_ASAP7_75t_L select_inverter (
    .A (test_mode),
    .Y (function_select)
  );

  AO22x2_ASAP7_75t_L select_gate (
    .A1 (function_clock),
    .A2 (function_select),
    .B1 (test_clock),
    .B2 (test_mode),
    .Y  (clock_out)
  );

endmodule
