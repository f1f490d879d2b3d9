// ============================================================================
// bpm_section_table.sv  Section records of two symbol slots
// ============================================================================

module bpm_section_table
  import bpm_pkg::*;
(
  input  logic                   clk_quarter,
  input  logic                   quarter_reset,
  input  logic                   scan_en,

  // Records from the parser
  input  logic                   record_valid,
  output logic                   record_ready,
  input  logic [SYMBOL_BITS-1:0] record_symbol,
  input  logic [1:0]             record_layer,
  input  logic [11:0]            record_section,
  input  logic [8:0]             record_start_prb,
  input  logic [8:0]             record_num_prb,
  input  logic [6:0]             record_beam,
  output logic                   record_error,
  output logic                   record_stored,

  // Records in the parser at a strobe out of sequence
  input  logic [SYMBOL_BITS-1:0] head_symbol,
  output logic                   discard_record,
  output logic                   discard_head,

  // Strobe input register
  input  logic                   strobe_toggle,
  input  logic [SYMBOL_BITS-1:0] strobe_symbol,

  // Sweep state (clk_core)
  input  logic                   sweep_active,
  input  logic [SYMBOL_BITS-1:0] sweep_symbol_active,
  input  logic                   expected_valid,
  input  logic [SYMBOL_BITS-1:0] expected_symbol,

  // Scatter lookup (clk_half)
  input  logic [SYMBOL_BITS-1:0] lookup_symbol,
  input  logic [1:0]             lookup_layer,
  input  logic [11:0]            lookup_section,
  output logic                   lookup_found,
  output logic [8:0]             lookup_start_prb,
  output logic [8:0]             lookup_num_prb,

  // Loader lookup
  input  logic [SYMBOL_BITS-1:0] loader_symbol,
  input  logic [1:0]             loader_layer,
  input  logic [8:0]             loader_prb,
  output logic                   loader_found,
  output logic [6:0]             loader_beam,

  // Beam weight write check
  input  logic [SYMBOL_BITS-1:0] weight_symbol,
  input  logic [6:0]             weight_beam,
  output logic                   weight_blocked
);

  localparam int ENTRIES = SECTIONS_PER_SLOT;

  // ==========================================================================
  // Sweep state
  // ==========================================================================
  // Sampled once so that the wide slot logic starts from clk_quarter registers

  logic                   active_sample;
  logic                   active_previous;
  logic [SYMBOL_BITS-1:0] symbol_sample;
  logic [SYMBOL_BITS-1:0] swept_symbol;
  logic                   expected_sample;
  logic [SYMBOL_BITS-1:0] expected_symbol_sample;
  logic                   sweep_end;
  logic                   sweep_start;

  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      active_sample   <= 1'b0;
      active_previous <= 1'b0;
      expected_sample <= 1'b0;
    end
    else begin
      active_sample   <= sweep_active;
      active_previous <= active_sample;
      expected_sample <= expected_valid;
    end
  end

  always_ff @(posedge clk_quarter) begin
    symbol_sample          <= sweep_symbol_active;
    expected_symbol_sample <= expected_symbol;
    if (active_sample) begin
      swept_symbol <= symbol_sample;
    end
  end

  assign sweep_end   = active_previous && !active_sample;
  assign sweep_start = active_sample && !active_previous;

  // ==========================================================================
  // Strobe sequence
  // ==========================================================================
  // Slots filled in the count before a strobe out of sequence would otherwise
  // stay until their symbols come round again, and hold off the records of the
  // new count. Every strobe is seen here, the dropped ones included.

  logic                   strobe_seen;
  logic                   strobe_taken;
  logic                   strobe_known;
  logic [SYMBOL_BITS-1:0] strobe_last;
  logic                   strobe_jump;

  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      strobe_seen  <= 1'b0;
      strobe_known <= 1'b0;
    end
    else begin
      strobe_seen  <= strobe_toggle;
      strobe_known <= strobe_known || strobe_taken;
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (strobe_taken) begin
      strobe_last <= strobe_symbol;
    end
  end

  assign strobe_taken = strobe_toggle != strobe_seen;
  assign strobe_jump  = strobe_taken && strobe_known && strobe_symbol != strobe_last + 4'd1;

  // The symbols whose records a strobe out of sequence keeps: its own, the
  // previous strobe's and that of the sweep in progress
  function automatic logic strobe_keeps(input logic [SYMBOL_BITS-1:0] symbol);
    return symbol == strobe_symbol || symbol == strobe_last
           || (active_sample && symbol == symbol_sample);
  endfunction

  // The record that waits in the parser's output register and the word in its
  // input register are judged like the stored records
  assign discard_record = strobe_jump && !strobe_keeps(record_symbol);
  assign discard_head   = strobe_jump && !strobe_keeps(head_symbol);

  // ==========================================================================
  // Slots
  // ==========================================================================
  // A slot's entries form a shift register clocked only when a record enters
  // or the slot is cleared, so no entry needs a hold multiplexer. The newest
  // record sits in entry 0 and the oldest valid one at the highest index. An
  // entry keeps its end PRB rather than its count, which the loader compares
  // directly and the scatter lookup recovers by one subtraction.

  logic [SLOTS-1:0]                    slot_used;
  logic [SLOTS-1:0]                    slot_full;
  logic [SLOTS-1:0][SYMBOL_BITS-1:0]   slot_symbol;
  logic [SLOTS-1:0][BEAMS-1:0]         slot_mask;
  logic [SLOTS-1:0][ENTRIES-1:0]       entry_valid;
  logic [SLOTS-1:0][ENTRIES-1:0][1:0]  entry_layer;
  logic [SLOTS-1:0][ENTRIES-1:0][11:0] entry_section;
  logic [SLOTS-1:0][ENTRIES-1:0][8:0]  entry_start;
  logic [SLOTS-1:0][ENTRIES-1:0][8:0]  entry_end;
  logic [SLOTS-1:0][ENTRIES-1:0][6:0]  entry_beam;

  logic [SLOTS-1:0]       slot_hit;
  logic [SLOTS-1:0]       slot_swept;
  logic [SLOTS-1:0]       slot_target;
  logic [SLOTS-1:0]       slot_insert;
  logic [SLOTS-1:0]       slot_clear;
  logic [SLOTS-1:0]       slot_behind;
  logic [SLOTS-1:0][SYMBOL_BITS-1:0] slot_distance;
  logic [SYMBOL_BITS-1:0] record_distance;
  logic                   record_late;
  logic                   target_full;
  logic                   record_take;
  logic [8:0]             record_end;

  // A slot is freed when its sweep ends. A slot whose symbol lies behind a
  // sweep that starts is freed then too, because records taken before the
  // first strobe after reset may name a symbol that is never swept. A strobe
  // out of sequence frees every slot but those of its own symbol, of the
  // symbol strobed before it and of the sweep in progress, and the parser
  // discards the records of the other symbols that it holds.
  logic [SLOTS-1:0] slot_stale;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_state
    assign slot_used[slot]  = entry_valid[slot][0];
    assign slot_full[slot]  = entry_valid[slot][ENTRIES-1];
    assign slot_hit[slot]   = slot_used[slot] && slot_symbol[slot] == record_symbol;
    assign slot_swept[slot] = slot_used[slot] && active_sample && slot_symbol[slot] == symbol_sample;
    assign slot_distance[slot] = slot_symbol[slot] - symbol_sample;
    assign slot_behind[slot]   = sweep_start && slot_used[slot] && slot_distance[slot][SYMBOL_BITS-1];
    assign slot_stale[slot]    = strobe_jump && slot_used[slot] && !strobe_keeps(slot_symbol[slot]);
    assign slot_clear[slot]    = quarter_reset || slot_behind[slot] || slot_stale[slot]
                                 || (sweep_end && slot_used[slot] && slot_symbol[slot] == swept_symbol);
  end

  // ==========================================================================
  // Record placement
  // ==========================================================================
  // A record goes to the slot of its symbol, else to a free slot. It waits
  // while neither exists, and in a cycle that frees a slot. A record for a
  // symbol at least eight behind the expected one (the swept symbol included)
  // is late and dropped, so it can never hold a slot until the count wraps.

  logic [SLOTS-1:0] slot_free;

  assign slot_free = ~slot_used;

  always_comb begin
    slot_target = slot_hit;
    if (slot_hit == '0) begin
      slot_target = slot_free & (~slot_free + 1'b1);
    end
  end

  assign record_distance = record_symbol - expected_symbol_sample;
  assign record_late     = expected_sample && record_distance[SYMBOL_BITS-1];
  assign target_full     = |(slot_target & slot_full);
  assign record_ready    = !sweep_end && !strobe_jump && (record_late || slot_target != '0);
  assign record_take     = record_valid && record_ready && !record_late && !target_full;
  assign record_stored   = record_take;
  assign slot_insert     = record_take ? slot_target : '0;
  assign record_end      = record_start_prb + record_num_prb;

  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      record_error <= 1'b0;
    end
    else begin
      record_error <= record_valid && record_ready && (record_late || target_full);
    end
  end

  // ==========================================================================
  // Slot registers
  // ==========================================================================

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                     slot_clock;
    logic                     slot_enable;
    logic [SYMBOL_BITS-1:0]   symbol;
    logic [BEAMS-1:0]         mask;
    logic [ENTRIES-1:0]       valid;
    logic [ENTRIES-1:0][1:0]  layer;
    logic [ENTRIES-1:0][11:0] section;
    logic [ENTRIES-1:0][8:0]  start;
    logic [ENTRIES-1:0][8:0]  finish;
    logic [ENTRIES-1:0][6:0]  beam;

    assign slot_enable = slot_insert[slot] || slot_clear[slot];

    bpm_clock_gate slot_gate (
      .clock       (clk_quarter),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      if (slot_clear[slot]) begin
        valid <= '0;
        mask  <= '0;
      end
      else begin
        valid <= {valid[ENTRIES-2:0], 1'b1};
        mask  <= mask | (BEAMS'(1) << record_beam);
      end
    end

    always_ff @(posedge slot_clock) begin
      symbol  <= record_symbol;
      layer   <= {layer[ENTRIES-2:0], record_layer};
      section <= {section[ENTRIES-2:0], record_section};
      start   <= {start[ENTRIES-2:0], record_start_prb};
      finish  <= {finish[ENTRIES-2:0], record_end};
      beam    <= {beam[ENTRIES-2:0], record_beam};
    end

    assign slot_symbol[slot]   = symbol;
    assign slot_mask[slot]     = mask;
    assign entry_valid[slot]   = valid;
    assign entry_layer[slot]   = layer;
    assign entry_section[slot] = section;
    assign entry_start[slot]   = start;
    assign entry_end[slot]     = finish;
    assign entry_beam[slot]    = beam;
  end

  // ==========================================================================
  // Oldest match
  // ==========================================================================
  // A symbol lives in one slot at most, so the slots are searched apart and
  // their results ORed. Within a slot the highest valid index is the oldest.

  function automatic logic [ENTRIES-1:0] oldest(input logic [ENTRIES-1:0] match);
    logic [ENTRIES-1:0] above;
    above = match >> 1;
    for (int shift = 1; shift < ENTRIES; shift = shift * 2) begin
      above = above | (above >> shift);
    end
    return match & ~above;
  endfunction

  // ==========================================================================
  // Scatter lookup
  // ==========================================================================

  logic [SLOTS-1:0][ENTRIES-1:0] lookup_match;
  logic [SLOTS-1:0][ENTRIES-1:0] lookup_pick;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        lookup_match[slot][entry] = entry_valid[slot][entry]
                                    && slot_symbol[slot] == lookup_symbol
                                    && entry_layer[slot][entry] == lookup_layer
                                    && entry_section[slot][entry] == lookup_section;
      end
      lookup_pick[slot] = oldest(lookup_match[slot]);
    end
  end

  logic [8:0] lookup_end_prb;

  always_comb begin
    lookup_found     = |lookup_match;
    lookup_start_prb = '0;
    lookup_end_prb   = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        lookup_start_prb = lookup_start_prb | (lookup_pick[slot][entry] ? entry_start[slot][entry] : '0);
        lookup_end_prb   = lookup_end_prb | (lookup_pick[slot][entry] ? entry_end[slot][entry] : '0);
      end
    end
  end

  assign lookup_num_prb = lookup_end_prb - lookup_start_prb;

  // ==========================================================================
  // Loader lookup
  // ==========================================================================

  logic [SLOTS-1:0][ENTRIES-1:0] loader_match;
  logic [SLOTS-1:0][ENTRIES-1:0] loader_pick;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        loader_match[slot][entry] = entry_valid[slot][entry]
                                    && slot_symbol[slot] == loader_symbol
                                    && entry_layer[slot][entry] == loader_layer
                                    && entry_start[slot][entry] <= loader_prb
                                    && entry_end[slot][entry] > loader_prb;
      end
      loader_pick[slot] = oldest(loader_match[slot]);
    end
  end

  always_comb begin
    loader_found = |loader_match;
    loader_beam  = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        loader_beam = loader_beam | (loader_pick[slot][entry] ? entry_beam[slot][entry] : '0);
      end
    end
  end

  // ==========================================================================
  // Beam weight blocking
  // ==========================================================================
  // A beam stays locked while the swept symbol uses it, or while a waiting
  // symbol other than the one being written uses it

  logic [SLOTS-1:0] slot_blocks;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_block
    assign slot_blocks[slot] = slot_used[slot]
                               && slot_mask[slot][weight_beam]
                               && (slot_swept[slot] || slot_symbol[slot] != weight_symbol);
  end

  assign weight_blocked = |slot_blocks;

endmodule
