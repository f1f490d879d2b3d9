// ============================================================================
// bpm_weight_cache.sv  Current and next PRB beam weights
// ============================================================================

module bpm_weight_cache
  import bpm_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          core_reset,

  // Sweep
  input  logic                          target_valid,
  input  logic [3:0]                    target_symbol,
  input  logic                          prb_swap,
  output logic                          next_ready,

  // Loader requests (to clk_quarter)
  output logic                          want_valid,
  output logic [3:0]                    want_symbol,
  output logic [8:0]                    want_prb,

  // Loader staging register (clk_quarter)
  input  logic [VECTOR_BITS-1:0]        stage_vector,
  input  logic [1:0]                    stage_layer,
  input  logic [3:0]                    stage_symbol,
  input  logic [8:0]                    stage_prb,
  input  logic                          stage_toggle,

  // Current bank to the combiner
  output logic [LAYERS*VECTOR_BITS-1:0] weight_data
);

  localparam logic [8:0] LAST_PRB = 9'(PRBS - 1);

  // ==========================================================================
  // Wanted vectors
  // ==========================================================================
  // Between sweeps the next bank follows the sweep's target, always PRB 0.
  // From the swap of PRB 0 on it steps one PRB at every swap.

  logic in_sweep;
  logic retarget;
  logic want_change;

  assign retarget    = !in_sweep && (want_valid != target_valid || want_symbol != target_symbol);
  assign want_change = prb_swap || retarget;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      in_sweep    <= 1'b0;
      want_valid  <= 1'b0;
      want_symbol <= 4'd0;
      want_prb    <= 9'd0;
    end else if (prb_swap && want_prb == LAST_PRB) begin
      in_sweep    <= 1'b0;
      want_valid  <= target_valid;
      want_symbol <= target_symbol;
      want_prb    <= 9'd0;
    end else if (prb_swap) begin
      in_sweep <= 1'b1;
      want_prb <= want_prb + 9'd1;
    end else if (retarget) begin
      want_valid  <= target_valid;
      want_symbol <= target_symbol;
      want_prb    <= 9'd0;
    end
  end

  // ==========================================================================
  // Delivery from the loader
  // ==========================================================================
  // The staging register holds for a whole clk_quarter period after its toggle
  // moves. The toggle is seen one core edge later and the vector is written two
  // core edges after that, well inside the hold, on a single-period path.

  logic                      stage_sync;
  logic                      stage_seen;
  logic [LAYERS-1:0]         deliver;
  logic                      stage_match;
  logic [LAYERS-1:0]         next_valid;
  logic [VECTOR_BITS-1:0]    next_vector [LAYERS];
  logic [VECTOR_BITS-1:0]    current_vector [LAYERS];

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      stage_sync <= 1'b0;
      stage_seen <= 1'b0;
      deliver    <= '0;
    end else begin
      stage_sync <= stage_toggle;
      stage_seen <= stage_sync;
      for (int l = 0; l < LAYERS; l++) begin
        deliver[l] <= stage_sync != stage_seen && stage_layer == 2'(l);
      end
    end
  end

  assign stage_match = want_valid && stage_symbol == want_symbol && stage_prb == want_prb;

  // ==========================================================================
  // Next and current banks
  // ==========================================================================
  // A delivery on the edge that changes the wanted PRB belongs to the old one
  // and is dropped.

  for (genvar l = 0; l < LAYERS; l++) begin : g_bank
    logic write;

    assign write = deliver[l] && stage_match && !want_change;

    always_ff @(posedge clk_core) begin
      if (core_reset) begin
        next_valid[l] <= 1'b0;
      end else if (want_change) begin
        next_valid[l] <= 1'b0;
      end else if (write) begin
        next_valid[l] <= 1'b1;
      end
    end

    always_ff @(posedge clk_core) begin
      if (write) begin
        next_vector[l] <= stage_vector;
      end
    end

    always_ff @(posedge clk_core) begin
      if (prb_swap) begin
        current_vector[l] <= next_vector[l];
      end
    end

    assign weight_data[l*VECTOR_BITS +: VECTOR_BITS] = current_vector[l];
  end

  assign next_ready = &next_valid;

endmodule
