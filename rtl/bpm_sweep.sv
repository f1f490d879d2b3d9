// ============================================================================
// bpm_sweep.sv  Strobes, grid word requests and sample issue
// ============================================================================

module bpm_sweep
  import bpm_pkg::*;
(
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        reset_pin,  // rst_n inverted, read by the assertions alone
  input  logic        half_phase,

  // Strobe register and configuration (clk_quarter)
  input  logic        strobe_toggle,
  input  logic [3:0]  strobe_symbol,
  input  logic [3:0]  output_shift,

  // Weight cache
  input  logic        next_ready,
  input  logic        want_valid,
  input  logic [3:0]  want_symbol,
  input  logic [8:0]  want_prb,
  output logic        target_valid,
  output logic [3:0]  target_symbol,

  // Grid word requests (to clk_half) and capture
  output logic        sweep_request,
  output logic [8:0]  sweep_word,
  output logic [3:0]  sweep_symbol,
  input  logic        capture_toggle,
  input  logic [3:0]  clear_done,
  output logic        word_load,

  // Issue to the combiner
  output logic        issue_valid,
  output logic [2:0]  issue_subcarrier,
  output logic [2:0]  issue_antenna,
  output logic [3:0]  sweep_shift,
  output logic        prb_swap,

  // Egress credits
  input  logic        credit_available,
  output logic        credit_take,

  // Sweep state (to clk_quarter)
  output logic        sweep_active,
  output logic [3:0]  sweep_symbol_active,
  output logic        expected_valid,
  output logic [3:0]  expected_symbol,
  output logic        overrun
);

  localparam int         PRB_SUBCARRIERS = 12;
  localparam logic [8:0] LAST_WORD       = 9'(GRID_WORDS_USED - 1);
  localparam logic [2:0] LAST_SUBCARRIER = 3'((ACTIVE_SUBCARRIERS - 1) % WORD_SUBCARRIERS);
  localparam logic [3:0] LAST_POSITION   = 4'(PRB_SUBCARRIERS - 1);

  // ==========================================================================
  // Strobe detection
  // ==========================================================================
  // The strobe register changes only on clk_quarter edges, so every toggle is
  // seen here, and its symbol is stable when the change is seen.

  logic strobe_seen;
  logic strobe_event;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      strobe_seen <= 1'b0;
    end else begin
      strobe_seen <= strobe_toggle;
    end
  end

  assign strobe_event = strobe_toggle != strobe_seen;

  // ==========================================================================
  // Pending strobe and expected symbol
  // ==========================================================================

  logic       pending;
  logic [3:0] pending_symbol;
  logic [3:0] pending_shift;
  logic       grid_ready;
  logic       accept;
  logic       rest_done;
  logic [1:0] rest_count;
  logic [2:0] overrun_count;
  logic       store;

  assign grid_ready = &clear_done;
  assign rest_done  = rest_count == 2'd0;
  assign accept     = pending && !sweep_active && rest_done && grid_ready;
  assign store      = strobe_event && (!pending || accept);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      pending <= 1'b0;
    end else if (store) begin
      pending <= 1'b1;
    end else if (accept) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (store) begin
      pending_symbol <= strobe_symbol;
      pending_shift  <= output_shift;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      expected_valid  <= 1'b0;
      expected_symbol <= 4'd0;
    end else if (strobe_event) begin
      expected_valid  <= 1'b1;
      expected_symbol <= strobe_symbol + 4'd1;
    end
  end

  // ==========================================================================
  // Strobe fault
  // ==========================================================================
  // An overrun and an out-of-sequence symbol share error bit 0. The pulse and
  // its port keep the overrun names, which the layout ECO matches.

  logic out_of_sequence;

  assign out_of_sequence = expected_valid && strobe_symbol != expected_symbol;

  // Fault pulse, held four core cycles so that one clk_quarter edge sees it
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      overrun_count <= 3'd0;
    end else if (strobe_event && (sweep_active || pending || out_of_sequence)) begin
      overrun_count <= 3'd4;
    end else if (overrun_count != 3'd0) begin
      overrun_count <= overrun_count - 3'd1;
    end
  end

  assign overrun = overrun_count != 3'd0;

  // ==========================================================================
  // Sweep and word requests
  // ==========================================================================
  // A sweep is active from its strobe until its last word is loaded, four
  // subcarriers before its last issue, so that a remembered sweep can fetch
  // its first word in time to follow without a gap. sweep_active stays low
  // for four core cycles between sweeps, so that the clk_quarter side sees the
  // fall and frees the section table slot.

  logic       running;
  logic       active_swapped;
  logic [3:0] active_symbol;
  logic [3:0] active_shift;
  logic       first_ready;
  logic       start;
  logic       finish;
  logic [8:0] request_word;

  assign first_ready = next_ready && want_valid && want_symbol == active_symbol && want_prb == 9'd0;
  assign start       = sweep_active && !running && first_ready;
  assign finish      = word_load && request_word == LAST_WORD;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      sweep_active <= 1'b0;
      running      <= 1'b0;
      rest_count   <= 2'd0;
    end else if (accept) begin
      sweep_active <= 1'b1;
    end else if (start) begin
      running <= 1'b1;
    end else if (finish) begin
      sweep_active <= 1'b0;
      running      <= 1'b0;
      rest_count   <= 2'd3;
    end else if (!rest_done) begin
      rest_count <= rest_count - 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      active_symbol <= 4'd0;
      active_shift  <= OUTPUT_SHIFT_RESET;
    end else if (accept) begin
      active_symbol <= pending_symbol;
      active_shift  <= pending_shift;
    end
  end

  assign sweep_symbol_active = active_symbol;

  // Word 0 is asked for at the start. Each later word is asked for on the edge
  // that loads the one before it, so one request at most is open.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      sweep_request <= 1'b0;
      request_word  <= 9'd0;
      sweep_symbol  <= 4'd0;
    end else if (start) begin
      sweep_request <= !sweep_request;
      request_word  <= 9'd0;
      sweep_symbol  <= active_symbol;
    end else if (word_load && request_word != LAST_WORD) begin
      sweep_request <= !sweep_request;
      request_word  <= request_word + 9'd1;
    end
  end

  assign sweep_word = request_word;

  // ==========================================================================
  // Weight target
  // ==========================================================================
  // Until the swap of its PRB 0 an active sweep wants its own PRB 0. From then
  // on the cache prefetches PRB 0 of the next sweep: the remembered strobe's
  // symbol, or else the symbol expected after the last strobe.

  logic own_target;

  assign own_target    = sweep_active && !active_swapped;
  assign target_valid  = own_target || pending || expected_valid;
  assign target_symbol = own_target ? active_symbol : pending ? pending_symbol : expected_symbol;

  // ==========================================================================
  // Issue position
  // ==========================================================================
  // A started sweep arms the issue of its subcarrier 0, which may follow the
  // last issue of the sweep before it on the next cycle.

  logic [8:0] next_word;
  logic [2:0] next_subcarrier;
  logic [2:0] next_antenna;
  logic [3:0] next_position;
  logic       armed;
  logic       issuing;
  logic       first_issue;
  logic       subcarrier_start;
  logic       word_start;
  logic       prb_start;
  logic       weights_ready;
  logic       word_ready;
  logic       loaded_toggle;
  logic       go;
  logic       last_issue;

  assign first_issue      = next_word == 9'd0 && next_subcarrier == 3'd0 && next_antenna == 3'd0;
  assign subcarrier_start = next_antenna == 3'd0;
  assign word_start       = subcarrier_start && next_subcarrier == 3'd0;
  assign prb_start        = subcarrier_start && next_position == 4'd0;
  assign weights_ready    = first_issue ? first_ready : next_ready;

  // The word register loads one edge after word_load is set. Half edges come
  // every second core edge, so a load set while half_phase is low lands on one.
  assign word_ready = capture_toggle != loaded_toggle && !half_phase;

  assign go = (first_issue ? armed : issuing) && (!subcarrier_start || (credit_available && (!prb_start || weights_ready) && (!word_start || word_ready)));

  assign last_issue = next_word == LAST_WORD && next_subcarrier == LAST_SUBCARRIER && next_antenna == 3'd7;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      armed   <= 1'b0;
      issuing <= 1'b0;
    end else begin
      if (start) begin
        armed <= 1'b1;
      end else if (go && first_issue) begin
        armed <= 1'b0;
      end
      if (go && first_issue) begin
        issuing <= 1'b1;
      end else if (go && last_issue) begin
        issuing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      next_word       <= 9'd0;
      next_subcarrier <= 3'd0;
      next_antenna    <= 3'd0;
      next_position   <= 4'd0;
    end else if (go && last_issue) begin
      next_word       <= 9'd0;
      next_subcarrier <= 3'd0;
      next_antenna    <= 3'd0;
      next_position   <= 4'd0;
    end else if (go) begin
      next_antenna <= next_antenna + 3'd1;
      if (next_antenna == 3'd7) begin
        next_subcarrier <= next_subcarrier + 3'd1;
        if (next_subcarrier == 3'd7) begin
          next_word <= next_word + 9'd1;
        end
        if (next_position == LAST_POSITION) begin
          next_position <= 4'd0;
        end else begin
          next_position <= next_position + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      active_swapped <= 1'b0;
    end else if (accept) begin
      active_swapped <= 1'b0;
    end else if (go && first_issue) begin
      active_swapped <= 1'b1;
    end
  end

  // ==========================================================================
  // Issue registers
  // ==========================================================================
  // The shift changes with the first issue of a sweep, so the last samples
  // of the sweep before keep their own.

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      issue_valid <= 1'b0;
      prb_swap    <= 1'b0;
      word_load   <= 1'b0;
      credit_take <= 1'b0;
    end else begin
      issue_valid <= go;
      prb_swap    <= go && prb_start;
      word_load   <= go && word_start;
      credit_take <= go && subcarrier_start;
    end
  end

  always_ff @(posedge clk_core) begin
    if (go) begin
      issue_subcarrier <= next_subcarrier;
      issue_antenna    <= next_antenna;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      sweep_shift <= OUTPUT_SHIFT_RESET;
    end else if (go && first_issue) begin
      sweep_shift <= active_shift;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      loaded_toggle <= 1'b0;
    end else if (go && word_start) begin
      loaded_toggle <= !loaded_toggle;
    end
  end

  // ==========================================================================
  // Word register load phase
  // ==========================================================================
  // The capture to word register path carries a multicycle setup of 2 and hold
  // of 1. It holds only if every load lands on a clk_half edge and the capture
  // did not change on the core edge before.

  property word_load_phase;
    @(posedge clk_core) disable iff (core_reset || reset_pin)
    word_load |-> half_phase && $stable(capture_toggle);
  endproperty

  assert property (word_load_phase);

endmodule
