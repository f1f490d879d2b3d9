// ============================================================================
// bpm_scatter.sv  PRB placement and layer port arbiter
// ============================================================================

module bpm_scatter
  import bpm_pkg::*;
(
  input  logic                             clk_half,
  input  logic                             half_reset,
  input  logic                             reset_pin,  // rst_n inverted, read by the assertions alone

  input  logic                             beat_valid,
  output logic                             beat_ready,
  input  logic [BEAT_BITS-1:0]             beat_data,
  input  logic                             beat_first,
  input  logic                             beat_last,
  input  logic [1:0]                       beat_layer,
  input  logic [11:0]                      beat_section,
  input  logic [SYMBOL_BITS-1:0]           beat_symbol,
  input  logic [9:0]                       beat_index,
  input  logic                             beat_earlier,
  output logic                             uplane_open,
  output logic                             swept_valid,
  output logic [SYMBOL_BITS-1:0]           swept_symbol,

  output logic [SYMBOL_BITS-1:0]           lookup_symbol,
  output logic [1:0]                       lookup_layer,
  output logic [11:0]                      lookup_section,
  input  logic                             lookup_found,
  input  logic [8:0]                       lookup_start_prb,
  input  logic [8:0]                       lookup_num_prb,

  input  logic                             sweep_request,
  input  logic [8:0]                       sweep_word,
  input  logic [SYMBOL_BITS-1:0]           sweep_symbol,
  output logic                             capture_load,

  output logic [LAYERS-1:0]                port_enable,
  output logic [LAYERS-1:0]                port_write,
  output logic [LAYERS-1:0][8:0]           port_word,
  output logic [LAYERS-1:0][WORD_BITS-1:0] port_data,
  input  logic [LAYERS-1:0][WORD_BITS-1:0] read_data,
  input  logic [LAYERS-1:0]                clear_done,

  output logic                             drop,
  output logic                             framing_beyond
);

  localparam int HALF_BITS = WORD_BITS / 2;

  // ==========================================================================
  // Arbiter state and sweep requests
  // ==========================================================================
  logic [8:0]             pointer;
  logic                   request_seen;
  logic                   request_served;
  logic [8:0]             request_word;
  logic [SYMBOL_BITS-1:0] request_symbol;
  logic                   sweep_pending;
  logic                   sweep_grant;
  logic                   clear_cycle;
  logic                   grid_ready;

  logic                   rmw1_valid;
  logic [1:0]             rmw1_layer;
  logic [8:0]             rmw1_word;
  logic                   rmw1_half;
  logic [HALF_BITS-1:0]   rmw1_data;
  logic                   rmw2_valid;
  logic [1:0]             rmw2_layer;
  logic [8:0]             rmw2_word;
  logic                   rmw2_half;
  logic [HALF_BITS-1:0]   rmw2_data;

  assign grid_ready = &clear_done;

  always_ff @(posedge clk_half) begin
    request_word   <= sweep_word;
    request_symbol <= sweep_symbol;
  end

  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      request_seen <= 1'b0;
    end
    else begin
      request_seen <= sweep_request;
    end
  end

  assign sweep_pending = request_seen != request_served;

  // A merge in flight writes in the read or the clear cycle of the sweep, so
  // the read waits for every merge, which covers the wait for one on its word
  assign sweep_grant = sweep_pending && grid_ready && !rmw1_valid && !rmw2_valid;

  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      request_served <= 1'b0;
      clear_cycle    <= 1'b0;
      capture_load   <= 1'b0;
      swept_valid    <= 1'b0;
      uplane_open    <= 1'b0;
    end
    else begin
      request_served <= request_served ^ sweep_grant;
      clear_cycle    <= sweep_grant;
      capture_load   <= clear_cycle;
      swept_valid    <= swept_valid || sweep_grant;
      uplane_open    <= grid_ready && swept_valid;
    end
  end

  always_ff @(posedge clk_half) begin
    if (sweep_grant) begin
      swept_symbol <= request_symbol;
      pointer      <= request_word + 9'd1;
    end
  end

  // ==========================================================================
  // Entry stage and section lookup
  // ==========================================================================
  logic                   entry_valid;
  logic                   entry_stale;
  logic [BEAT_BITS-1:0]   entry_data;
  logic                   entry_first;
  logic                   entry_last;
  logic [1:0]             entry_layer;
  logic [11:0]            entry_section;
  logic [SYMBOL_BITS-1:0] entry_symbol;
  logic [9:0]             entry_index;
  logic                   entry_earlier;
  logic                   table_found;
  logic [8:0]             table_start;
  logic [8:0]             table_count;
  logic [9:0]             three_start;
  logic [9:0]             three_count;
  logic [9:0]             quarter;
  logic                   entry_beyond;
  logic                   entry_final;
  logic [SYMBOL_BITS-1:0] entry_distance;
  logic                   entry_wait;
  logic                   entry_pass;
  logic                   entry_advance;
  logic                   entry_load;
  logic                   placed_free;

  assign lookup_symbol  = entry_symbol;
  assign lookup_layer   = entry_layer;
  assign lookup_section = entry_section;

  // The answer is looked up again every cycle, so a missing entry is seen
  // once it arrives
  always_ff @(posedge clk_half) begin
    table_found <= lookup_found;
    table_start <= lookup_start_prb;
    table_count <= lookup_num_prb;
  end

  // Word and half of the beat
  assign three_start  = {table_start, 1'b0} + {1'b0, table_start};
  assign three_count  = {table_count, 1'b0} + {1'b0, table_count};
  assign quarter      = three_start + entry_index;
  assign entry_beyond = entry_index >= three_count;
  assign entry_final  = entry_index + 10'd1 == three_count;

  // Missing section: hold while the entry can still arrive
  assign entry_distance = entry_symbol - swept_symbol;
  assign entry_wait     = !swept_valid || (entry_distance != 4'd0 && !entry_distance[3] && !entry_earlier);

  // The lookup register answers for the previous key, so a section's first
  // beat waits one cycle in the entry stage
  assign entry_pass    = entry_valid && !entry_stale && (table_found || !entry_wait);
  assign entry_advance = entry_pass && placed_free;
  assign beat_ready    = !entry_valid || entry_advance;
  assign entry_load    = beat_valid && beat_ready;

  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      entry_valid <= 1'b0;
      entry_stale <= 1'b0;
    end
    else begin
      entry_valid <= entry_load || (entry_valid && !entry_advance);
      entry_stale <= entry_load && beat_first;
    end
  end

  always_ff @(posedge clk_half) begin
    if (entry_load) begin
      entry_data    <= beat_data;
      entry_first   <= beat_first;
      entry_last    <= beat_last;
      entry_layer   <= beat_layer;
      entry_section <= beat_section;
      entry_symbol  <= beat_symbol;
      entry_index   <= beat_index;
      entry_earlier <= beat_earlier;
    end
  end

  // ==========================================================================
  // Placed beat and lower half
  // ==========================================================================
  logic                   placed_valid;
  logic [BEAT_BITS-1:0]   placed_data;
  logic                   placed_first;
  logic                   placed_last;
  logic                   placed_discard;
  logic                   placed_beyond;
  logic [1:0]             placed_layer;
  logic [SYMBOL_BITS-1:0] placed_symbol;
  logic                   placed_earlier;
  logic [8:0]             placed_word;
  logic                   placed_half;
  logic                   placed_consume;

  logic                   lower_valid;
  logic [BEAT_BITS-1:0]   lower_data;
  logic [1:0]             lower_layer;
  logic [SYMBOL_BITS-1:0] lower_symbol;
  logic                   lower_earlier;
  logic [8:0]             lower_word;
  logic                   lower_load;
  logic                   lower_consume;

  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      placed_valid <= 1'b0;
    end
    else begin
      placed_valid <= entry_advance || (placed_valid && !placed_consume);
    end
  end

  always_ff @(posedge clk_half) begin
    if (entry_advance) begin
      placed_data    <= entry_data;
      placed_first   <= entry_first;
      placed_last    <= entry_last || entry_final;
      placed_discard <= !table_found || entry_beyond;
      placed_beyond  <= table_found && entry_beyond;
      placed_layer   <= entry_layer;
      placed_symbol  <= entry_symbol;
      placed_earlier <= entry_earlier;
      placed_word    <= quarter[9:1];
      placed_half    <= quarter[0];
    end
  end

  assign placed_free = !placed_valid || placed_consume;

  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      lower_valid <= 1'b0;
    end
    else begin
      lower_valid <= lower_load || (lower_valid && !lower_consume);
    end
  end

  always_ff @(posedge clk_half) begin
    if (lower_load) begin
      lower_data    <= placed_data;
      lower_layer   <= placed_layer;
      lower_symbol  <= placed_symbol;
      lower_earlier <= placed_earlier;
      lower_word    <= placed_word;
    end
  end

  // ==========================================================================
  // Head access
  // ==========================================================================
  logic                   partner;
  logic                   head_from_lower;
  logic                   head_from_placed;
  logic                   head_valid;
  logic                   head_full;
  logic [8:0]             head_word;
  logic [1:0]             head_layer;
  logic [SYMBOL_BITS-1:0] head_symbol;
  logic                   head_earlier;
  logic                   head_half;
  logic [HALF_BITS-1:0]   head_beat;
  logic                   discard_placed;

  // A waiting lower half pairs with the next beat of its own section; any
  // other beat sends it alone
  assign partner          = lower_valid && placed_valid && !placed_first && !placed_discard;
  assign head_from_lower  = lower_valid && placed_valid;
  assign head_from_placed = !lower_valid && placed_valid && !placed_discard && (placed_half || placed_last);
  assign lower_load       = !lower_valid && placed_valid && !placed_discard && !placed_half && !placed_last;
  assign head_valid       = head_from_lower || head_from_placed;
  assign head_full        = partner;

  assign head_word    = lower_valid ? lower_word : placed_word;
  assign head_layer   = lower_valid ? lower_layer : placed_layer;
  assign head_symbol  = lower_valid ? lower_symbol : placed_symbol;
  assign head_half    = !lower_valid && placed_half;
  assign head_beat    = lower_valid ? lower_data : placed_data;

  // A pair is earlier if either beat was earlier at the port
  assign head_earlier = lower_valid ? lower_earlier || (partner && placed_earlier) : placed_earlier;

  // ==========================================================================
  // Grant decision
  // ==========================================================================
  logic [SYMBOL_BITS-1:0] distance;
  logic                   ahead;
  logic                   write_allowed;
  logic                   late;
  logic                   grant_open;
  logic                   layer_busy;
  logic                   head_granted;
  logic                   head_issue;
  logic                   head_discard;
  logic                   head_done;
  logic                   drop_second;

  assign distance      = head_symbol - swept_symbol;
  assign ahead         = head_word >= pointer;
  assign write_allowed = swept_valid && !head_earlier && ((distance == 4'd0 && ahead) || (distance == 4'd1 && !ahead));
  assign late          = swept_valid && ((distance == 4'd0 && !ahead) || distance[3] || head_earlier);

  // The sweep has the ports first. The cycle after a pair is dropped carries
  // its second drop pulse, so no access is granted in it.
  assign grant_open   = grid_ready && !sweep_pending && !clear_cycle && !drop_second;
  assign layer_busy   = rmw2_valid && rmw2_layer == head_layer;
  assign head_granted = head_valid && grant_open && !layer_busy;
  assign head_issue   = head_granted && write_allowed;
  assign head_discard = head_granted && late;
  assign head_done    = head_issue || head_discard;

  assign discard_placed = !lower_valid && placed_valid && placed_discard && !drop_second;

  assign placed_consume = (head_done && (partner || head_from_placed)) || lower_load || discard_placed;
  assign lower_consume  = head_done && head_from_lower;

  // ==========================================================================
  // Drop pulses
  // ==========================================================================
  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      drop           <= 1'b0;
      drop_second    <= 1'b0;
      framing_beyond <= 1'b0;
    end
    else begin
      drop           <= head_discard || discard_placed || drop_second;
      drop_second    <= head_discard && head_full;
      framing_beyond <= discard_placed && placed_beyond;
    end
  end

  // ==========================================================================
  // Read-modify-write pipeline
  // ==========================================================================
  // Stage 1 is the macro read, stage 2 merges the read word into the bank's
  // write register, and the macro writes it in the cycle after.
  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      rmw1_valid <= 1'b0;
      rmw2_valid <= 1'b0;
    end
    else begin
      rmw1_valid <= head_issue && !head_full;
      rmw2_valid <= rmw1_valid;
    end
  end

  always_ff @(posedge clk_half) begin
    rmw1_layer <= head_layer;
    rmw1_word  <= head_word;
    rmw1_half  <= head_half;
    rmw1_data  <= head_beat;
    rmw2_layer <= rmw1_layer;
    rmw2_word  <= rmw1_word;
    rmw2_half  <= rmw1_half;
    rmw2_data  <= rmw1_data;
  end

  // ==========================================================================
  // Merge with the forwarded word
  // ==========================================================================
  logic [LAYERS-1:0]                forward_valid;
  logic [LAYERS-1:0][8:0]           forward_word;
  logic [LAYERS-1:0][WORD_BITS-1:0] forward_data;
  logic                             forward_hit;
  logic [HALF_BITS-1:0]             forward_other;
  logic [HALF_BITS-1:0]             read_other;
  logic [HALF_BITS-1:0]             merge_other;
  logic [WORD_BITS-1:0]             merge_word;

  assign forward_hit   = forward_valid[rmw2_layer] && forward_word[rmw2_layer] == rmw2_word;
  assign forward_other = rmw2_half ? forward_data[rmw2_layer][HALF_BITS-1:0] : forward_data[rmw2_layer][WORD_BITS-1:HALF_BITS];
  assign read_other    = rmw2_half ? read_data[rmw2_layer][HALF_BITS-1:0] : read_data[rmw2_layer][WORD_BITS-1:HALF_BITS];
  assign merge_other   = forward_hit ? forward_other : read_other;
  assign merge_word    = rmw2_half ? {rmw2_data, merge_other} : {merge_other, rmw2_data};

  // ==========================================================================
  // Layer ports and forward entries
  // ==========================================================================
  logic sweep_port;

  assign sweep_port = sweep_grant || clear_cycle;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : layer_port
    logic merge_here;
    logic head_here;
    logic scatter_write;

    assign merge_here    = rmw2_valid && rmw2_layer == layer;
    assign head_here     = head_issue && head_layer == layer;
    assign scatter_write = merge_here || (head_here && head_full);

    assign port_enable[layer] = sweep_port || merge_here || head_here;
    assign port_write[layer]  = clear_cycle || scatter_write;
    assign port_word[layer]   = sweep_port ? request_word : (merge_here ? rmw2_word : head_word);
    assign port_data[layer]   = ({WORD_BITS{merge_here}} & merge_word)
                              | ({WORD_BITS{head_here && head_full}} & {placed_data, lower_data});

    always_ff @(posedge clk_half) begin
      if (half_reset) begin
        forward_valid[layer] <= 1'b0;
      end
      else if (scatter_write) begin
        forward_valid[layer] <= 1'b1;
      end
      else if (clear_cycle && forward_word[layer] == request_word) begin
        forward_valid[layer] <= 1'b0;
      end
    end

    always_ff @(posedge clk_half) begin
      if (scatter_write) begin
        forward_word[layer] <= port_word[layer];
        forward_data[layer] <= port_data[layer];
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // The sweep read never lands between a merge's read and its write
  assert property (@(posedge clk_half) disable iff (half_reset || reset_pin)
    sweep_grant |-> !(rmw1_valid && rmw1_word == request_word)
                 && !(rmw2_valid && rmw2_word == request_word));

  // One user per layer port
  assert property (@(posedge clk_half) disable iff (half_reset || reset_pin)
    sweep_port |-> !rmw2_valid && !head_issue);

  assert property (@(posedge clk_half) disable iff (half_reset || reset_pin)
    head_issue |-> !(rmw2_valid && rmw2_layer == head_layer));

  // The clear writes the word that was read
  assert property (@(posedge clk_half) disable iff (half_reset || reset_pin)
    clear_cycle |-> pointer == request_word + 9'd1);

  // A pair is the two halves of one word
  assert property (@(posedge clk_half) disable iff (half_reset || reset_pin)
    partner |-> placed_half && placed_word == lower_word);

endmodule
