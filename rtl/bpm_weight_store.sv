// ============================================================================
// bpm_weight_store.sv  Beam weight macros and weight cache loader
// ============================================================================

module bpm_weight_store
  import bpm_pkg::*;
(
  input  logic                   clk_quarter,
  input  logic                   quarter_reset,

  // Beam weight writes from the parser
  input  logic                   weight_valid,
  output logic                   weight_ready,
  input  logic [6:0]             weight_beam,
  input  logic [VECTOR_BITS-1:0] weight_vector,
  input  logic                   weight_blocked,
  input  logic                   record_stored,

  // Section table lookup
  output logic [SYMBOL_BITS-1:0] loader_symbol,
  output logic [1:0]             loader_layer,
  output logic [8:0]             loader_prb,
  input  logic                   loader_found,
  input  logic [6:0]             loader_beam,

  // Weight cache requests (clk_core)
  input  logic                   want_valid,
  input  logic [SYMBOL_BITS-1:0] want_symbol,
  input  logic [8:0]             want_prb,
  input  logic                   sweep_active,

  // Staging register to the weight cache
  output logic [VECTOR_BITS-1:0] stage_vector,
  output logic [1:0]             stage_layer,
  output logic [SYMBOL_BITS-1:0] stage_symbol,
  output logic [8:0]             stage_prb,
  output logic                   stage_toggle
);

  localparam int MACROS = 2;

  // ==========================================================================
  // Request sampling
  // ==========================================================================

  logic                   want_sample;
  logic [SYMBOL_BITS-1:0] want_symbol_sample;
  logic [8:0]             want_prb_sample;
  logic                   active_sample;

  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      want_sample   <= 1'b0;
      active_sample <= 1'b0;
    end
    else begin
      want_sample   <= want_valid;
      active_sample <= sweep_active;
    end
  end

  always_ff @(posedge clk_quarter) begin
    want_symbol_sample <= want_symbol;
    want_prb_sample    <= want_prb;
  end

  // ==========================================================================
  // Fetch sequencer
  // ==========================================================================
  // A new request restarts the fetch at layer 0. Between sweeps the same
  // request is fetched again after every record or weight write and every 32
  // cycles, so late C-plane reaches the cache before the strobe.

  logic [SYMBOL_BITS-1:0] fetch_symbol;
  logic [8:0]             fetch_prb;
  logic [1:0]             fetch_layer;
  logic                   fetch_known;
  logic                   fetch_busy;
  logic [4:0]             refresh_count;
  logic                   change_pending;
  logic                   write_grant;
  logic                   request_new;
  logic                   refresh_due;
  logic                   fetch_start;

  assign request_new = want_sample && (!fetch_known || want_symbol_sample != fetch_symbol || want_prb_sample != fetch_prb);
  assign refresh_due = want_sample && !active_sample && !fetch_busy && (change_pending || refresh_count == 5'd31);
  assign fetch_start = request_new || refresh_due;

  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      fetch_known   <= 1'b0;
      fetch_busy    <= 1'b0;
      fetch_layer   <= 2'd0;
      refresh_count <= 5'd0;
    end
    else if (fetch_start) begin
      fetch_known   <= 1'b1;
      fetch_busy    <= 1'b1;
      fetch_layer   <= 2'd0;
      refresh_count <= 5'd0;
    end
    else begin
      refresh_count <= refresh_count + 5'd1;
      if (fetch_busy) begin
        fetch_busy  <= fetch_layer != 2'(LAYERS - 1);
        fetch_layer <= fetch_layer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      change_pending <= 1'b0;
    end
    else if (record_stored || write_grant) begin
      change_pending <= 1'b1;
    end
    else if (fetch_start) begin
      change_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (fetch_start) begin
      fetch_symbol <= want_symbol_sample;
      fetch_prb    <= want_prb_sample;
    end
  end

  assign loader_symbol = fetch_symbol;
  assign loader_layer  = fetch_layer;
  assign loader_prb    = fetch_prb;

  // ==========================================================================
  // Macro port
  // ==========================================================================
  // The loader owns the port in its four lookup cycles. A weight write takes
  // any other cycle, at most one in four by the packet length.

  logic [MACROS-1:0]      macro_enable;
  logic                   macro_write;
  logic [5:0]             macro_address;
  logic [VECTOR_BITS-1:0] macro_data;

  assign weight_ready = !fetch_busy && !weight_blocked;
  assign write_grant  = weight_valid && weight_ready;

  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      macro_enable <= '0;
      macro_write  <= 1'b0;
    end
    else begin
      macro_enable[0] <= fetch_busy ? loader_found && !loader_beam[6] : write_grant && !weight_beam[6];
      macro_enable[1] <= fetch_busy ? loader_found && loader_beam[6] : write_grant && weight_beam[6];
      macro_write     <= write_grant;
    end
  end

  always_ff @(posedge clk_quarter) begin
    macro_address <= fetch_busy ? loader_beam[5:0] : weight_beam[5:0];
    macro_data    <= weight_vector;
  end

  logic [MACROS-1:0][WORD_BITS-1:0] macro_read;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    bpm_sram_weight store (
      .clk     (clk_quarter),
      .ce_in   (macro_enable[macro]),
      .we_in   (macro_write),
      .addr_in (macro_address),
      .wd_in   ({{(WORD_BITS - VECTOR_BITS){1'b0}}, macro_data}),
      .rd_out  (macro_read[macro])
    );
  end

  // ==========================================================================
  // Read pipeline
  // ==========================================================================
  // Lookup, macro read and staging take one cycle each. Each step carries the
  // symbol, PRB and layer of its lookup, so a restart leaves no mix-up.

  logic                   issue_valid;
  logic                   issue_found;
  logic                   issue_bank;
  logic [1:0]             issue_layer;
  logic [SYMBOL_BITS-1:0] issue_symbol;
  logic [8:0]             issue_prb;
  logic                   read_valid;
  logic                   read_found;
  logic                   read_bank;
  logic [1:0]             read_layer;
  logic [SYMBOL_BITS-1:0] read_symbol;
  logic [8:0]             read_prb;

  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      issue_valid  <= 1'b0;
      read_valid   <= 1'b0;
      stage_toggle <= 1'b0;
    end
    else begin
      issue_valid  <= fetch_busy;
      read_valid   <= issue_valid;
      stage_toggle <= stage_toggle ^ read_valid;
    end
  end

  always_ff @(posedge clk_quarter) begin
    issue_found  <= loader_found;
    issue_bank   <= loader_beam[6];
    issue_layer  <= fetch_layer;
    issue_symbol <= fetch_symbol;
    issue_prb    <= fetch_prb;
    read_found   <= issue_found;
    read_bank    <= issue_bank;
    read_layer   <= issue_layer;
    read_symbol  <= issue_symbol;
    read_prb     <= issue_prb;
  end

  // A layer without a covering section gets the zero vector
  always_ff @(posedge clk_quarter) begin
    if (read_valid) begin
      stage_vector <= read_found ? macro_read[read_bank][VECTOR_BITS-1:0] : '0;
      stage_layer  <= read_layer;
      stage_symbol <= read_symbol;
      stage_prb    <= read_prb;
    end
  end

endmodule
