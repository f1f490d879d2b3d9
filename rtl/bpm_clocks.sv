// ============================================================================
// bpm_clocks.sv  Test clock muxes, divider gates and phase registers
// ============================================================================

module bpm_clocks (
  input  logic clk_core,
  input  logic ul_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic reset_release,

  output logic clk_root,
  output logic clk_core_gated,
  output logic clk_half,
  output logic clk_quarter,
  output logic ul_root,

  output logic half_phase,
  output logic up_phase,
  output logic cp_phase,
  output logic eg_phase
);

  // ==========================================================================
  // Test clock muxes
  // ==========================================================================

  bpm_clock_mux core_mux (
    .test_mode      (scan_mode),
    .function_clock (clk_core),
    .test_clock     (scan_clk),
    .clock_out      (clk_root)
  );

  bpm_clock_mux ul_mux (
    .test_mode      (scan_mode),
    .function_clock (ul_clk),
    .test_clock     (scan_clk),
    .clock_out      (ul_root)
  );

  // ==========================================================================
  // Divider
  // ==========================================================================
  // The count runs through reset, so the divided domains see their own reset
  // edges. It is loaded with 3 on the edge that ends the reset, so both divided
  // clocks rise on the core edge after it.

  logic [1:0] phase_count;
  logic [1:0] phase_next;
  logic       half_next;
  logic       quarter_next;

  assign phase_next   = reset_release ? 2'd3 : phase_count + 2'd1;
  assign half_next    = phase_next[0];
  assign quarter_next = &phase_next;

  logic half_enable;
  logic quarter_enable;
  logic core_enable;

  always_ff @(posedge clk_root) begin
    phase_count    <= phase_next;
    half_enable    <= half_next;
    quarter_enable <= quarter_next;
  end

  // Kept as a register rather than a tie, because the timer passes no edge
  // through a gate whose enable is constant
  always_ff @(posedge clk_root) begin
    core_enable <= 1'b1;
  end

  // ==========================================================================
  // Matched gates
  // ==========================================================================

  bpm_clock_gate core_gate (
    .clock       (clk_root),
    .enable      (core_enable),
    .test_enable (scan_mode),
    .gated_clock (clk_core_gated)
  );

  bpm_clock_gate half_gate (
    .clock       (clk_root),
    .enable      (half_enable),
    .test_enable (scan_mode),
    .gated_clock (clk_half)
  );

  bpm_clock_gate quarter_gate (
    .clock       (clk_root),
    .enable      (quarter_enable),
    .test_enable (scan_mode),
    .gated_clock (clk_quarter)
  );

  // ==========================================================================
  // Phase registers
  // ==========================================================================
  // High in the core cycle that ends on a divided clock edge. The port copies
  // are separate registers, placed at their own edges of the die.

  always_ff @(posedge clk_core_gated) begin
    half_phase <= half_next;
    up_phase   <= half_next;
    cp_phase   <= quarter_next;
    eg_phase   <= quarter_next;
  end

  // ==========================================================================
  // Assertion
  // ==========================================================================
  // The sweep asserts that the core word register loads only while
  // half_phase is high, and the grid read's multicycle rests on that load
  // falling on a clk_half edge. The half gate passes a core edge exactly when
  // half_enable is high, so half_phase must equal half_enable at every core
  // edge. Both registers load half_next on the same edge, one through the
  // core gate, so the check starts at the second gated edge, after both have
  // been loaded from a random start. In a four-state simulation the count is
  // unknown until the end of the first reset, and so are both registers.

  property half_phase_follows_gate;
    @(posedge clk_core_gated) disable iff (scan_mode || $isunknown(phase_count))
    1'b1 |=> half_phase == half_enable;
  endproperty

  assert property (half_phase_follows_gate);

endmodule
