// ============================================================================
// bpm_ingress.sv  U-plane skid buffer and framing check
// ============================================================================

module bpm_ingress
  import bpm_pkg::*;
(
  input  logic                   clk_half,
  input  logic                   half_reset,
  input  logic                   reset_pin,  // rst_n inverted, read by the assertions alone

  input  logic                   up_valid,
  output logic                   up_ready,
  input  logic [BEAT_BITS-1:0]   up_data,
  input  logic                   up_sop,
  input  logic                   up_eop,
  input  logic [1:0]             up_layer,
  input  logic [11:0]            up_section,
  input  logic [SYMBOL_BITS-1:0] up_symbol,

  input  logic                   uplane_open,
  input  logic                   swept_valid,
  input  logic [SYMBOL_BITS-1:0] swept_symbol,
  output logic                   beat_valid,
  input  logic                   beat_ready,
  output logic [BEAT_BITS-1:0]   beat_data,
  output logic                   beat_first,
  output logic                   beat_last,
  output logic [1:0]             beat_layer,
  output logic [11:0]            beat_section,
  output logic [SYMBOL_BITS-1:0] beat_symbol,
  output logic [9:0]             beat_index,
  output logic                   beat_earlier,

  output logic                   framing_drop,
  output logic                   framing_error
);

  typedef struct packed {
    logic                   first;
    logic                   last;
    logic [1:0]             layer;
    logic [11:0]            section;
    logic [SYMBOL_BITS-1:0] symbol;
    logic [9:0]             index;
    logic                   earlier;
    logic [BEAT_BITS-1:0]   data;
  } beat_t;

  // ==========================================================================
  // Section tracking
  // ==========================================================================
  logic                   accept;
  logic                   stray;
  logic                   reopen;
  logic                   push;
  logic                   section_open;
  logic [1:0]             section_layer;
  logic [11:0]            section_id;
  logic [SYMBOL_BITS-1:0] section_symbol;
  logic [9:0]             next_index;
  logic [SYMBOL_BITS-1:0] distance;
  beat_t                  incoming;

  assign accept = up_valid && up_ready;
  assign stray  = accept && !up_sop && !section_open;
  assign reopen = accept && up_sop && section_open;
  assign push   = accept && !stray;

  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      section_open <= 1'b0;
    end
    else if (push) begin
      section_open <= !up_eop;
    end
  end

  always_ff @(posedge clk_half) begin
    if (push && up_sop) begin
      section_layer  <= up_layer;
      section_id     <= up_section;
      section_symbol <= up_symbol;
    end
  end

  // Beat index saturates, so an overlong section stays beyond its PRB count
  always_ff @(posedge clk_half) begin
    if (push) begin
      if (up_sop) begin
        next_index <= 10'd1;
      end
      else if (next_index != 10'h3ff) begin
        next_index <= next_index + 10'd1;
      end
    end
  end

  assign incoming.first   = up_sop;
  assign incoming.last    = up_eop;
  assign incoming.layer   = up_sop ? up_layer : section_layer;
  assign incoming.section = up_sop ? up_section : section_id;
  assign incoming.symbol  = up_sop ? up_symbol : section_symbol;
  assign incoming.index   = up_sop ? 10'd0 : next_index;
  assign incoming.data    = up_data;

  // A beat of an earlier symbol is marked at the port, so that a sweep that
  // starts while it waits behind a held beat cannot make it a later one
  assign distance         = incoming.symbol - swept_symbol;
  assign incoming.earlier = swept_valid && distance[SYMBOL_BITS-1];

  // ==========================================================================
  // Skid buffer
  // ==========================================================================
  beat_t outgoing;
  beat_t skid;
  logic  skid_valid;
  logic  load_out;
  logic  skid_next;

  assign load_out  = beat_ready || !beat_valid;
  assign skid_next = !load_out && (skid_valid || push);

  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      up_ready   <= 1'b0;
    end
    else begin
      beat_valid <= !load_out || skid_valid || push;
      skid_valid <= skid_next;
      up_ready   <= uplane_open && !skid_next;
    end
  end

  always_ff @(posedge clk_half) begin
    if (load_out) begin
      outgoing <= skid_valid ? skid : incoming;
    end
  end

  always_ff @(posedge clk_half) begin
    if (!load_out && push) begin
      skid <= incoming;
    end
  end

  assign beat_data    = outgoing.data;
  assign beat_first   = outgoing.first;
  assign beat_last    = outgoing.last;
  assign beat_layer   = outgoing.layer;
  assign beat_section = outgoing.section;
  assign beat_symbol  = outgoing.symbol;
  assign beat_index   = outgoing.index;
  assign beat_earlier = outgoing.earlier;

  // ==========================================================================
  // Framing pulses
  // ==========================================================================
  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      framing_drop  <= 1'b0;
      framing_error <= 1'b0;
    end
    else begin
      framing_drop  <= stray;
      framing_error <= stray || reopen;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // up_ready is only high with an empty skid register
  assert property (@(posedge clk_half) disable iff (half_reset || reset_pin) push |-> !skid_valid);

endmodule
