// ============================================================================
// bpm_parser.sv  C-plane and configuration stream parser
// ============================================================================

module bpm_parser
  import bpm_pkg::*;
(
  input  logic                   clk_quarter,
  input  logic                   quarter_reset,

  // Stream port
  input  logic                   cp_valid,
  output logic                   cp_ready,
  input  logic [63:0]            cp_data,
  input  logic                   cp_sop,
  input  logic                   cp_eop,

  // Section records
  output logic                   record_valid,
  input  logic                   record_ready,
  output logic [SYMBOL_BITS-1:0] record_symbol,
  output logic [1:0]             record_layer,
  output logic [11:0]            record_section,
  output logic [8:0]             record_start_prb,
  output logic [8:0]             record_num_prb,
  output logic [6:0]             record_beam,

  // Records taken before a strobe out of sequence
  output logic [SYMBOL_BITS-1:0] head_symbol,
  input  logic                   discard_record,
  input  logic                   discard_head,

  // Beam weights
  output logic                   weight_valid,
  input  logic                   weight_ready,
  output logic [SYMBOL_BITS-1:0] weight_symbol,
  output logic [6:0]             weight_beam,
  output logic [VECTOR_BITS-1:0] weight_vector,

  // Register writes
  output logic                   reg_write,
  output logic [7:0]             reg_address,
  output logic [31:0]            reg_data,

  // Errors
  output logic                   range_error,
  output logic                   packet_error
);

  // ==========================================================================
  // Input register
  // ==========================================================================
  // Ready is low while the domain is in reset and while an output waits for
  // its consumer, and the register then holds its word. A held record or
  // weight write so stops the stream within one word, and one word a cycle
  // passes otherwise.

  logic        stall;
  logic        head_valid;
  logic        head_new;
  logic        head_sop;
  logic        head_eop;
  logic [63:0] head_data;
  logic [3:0]  head_type;
  logic        pop;

  assign cp_ready = !stall && !quarter_reset;

  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      head_valid <= 1'b0;
      head_new   <= 1'b0;
    end
    else begin
      head_new <= cp_valid && cp_ready;
      if (!stall) begin
        head_valid <= cp_valid;
      end
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (cp_valid && cp_ready) begin
      head_sop  <= cp_sop;
      head_eop  <= cp_eop;
      head_data <= cp_data;
    end
  end

  assign head_type   = head_data[63:60];
  assign head_symbol = head_data[59:56];
  assign stall       = (record_valid && !record_ready) || (weight_valid && !weight_ready);
  assign pop         = head_valid && !stall;

  // ==========================================================================
  // Records taken before a strobe out of sequence
  // ==========================================================================
  // The section table judges, in the cycle in which it sees a strobe out of
  // sequence, the record in the output register and the word in the input
  // register by their symbols. A word taken from the port in the cycle before
  // (that of the strobe) is newer than the strobe and is kept. A record or
  // word that the strobe discards carries a mark, the record output register
  // shows no record while its mark is set and empties in the next cycle, and
  // a marked word becomes a marked record. Every record taken at least one
  // cycle before the strobe so meets the rule of the stored ones, whether it
  // was stored, waited for a slot or was still in this parser.

  logic head_stale;
  logic head_discarded;
  logic record_held;
  logic record_discarded;

  assign head_stale = discard_head && head_valid && !head_new;

  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      head_discarded <= 1'b0;
    end
    else if (cp_valid && cp_ready) begin
      head_discarded <= 1'b0;
    end
    else if (head_stale) begin
      head_discarded <= 1'b1;
    end
  end

  // ==========================================================================
  // Packet decode
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    WEIGHTS,
    DISCARD
  } parse_state_t;

  parse_state_t state;
  parse_state_t state_next;
  logic [1:0]   weight_word;
  logic [9:0]   range_end;
  logic         range_bad;
  logic         load_record;
  logic         load_weight_head;
  logic         load_weight_word;
  logic         finish_weight;
  logic         load_register;
  logic         bad_range;
  logic         bad_packet;

  assign range_end = {1'b0, head_data[30:22]} + {1'b0, head_data[20:12]};
  assign range_bad = head_data[20:12] == 9'd0 || range_end > 10'(PRBS);

  always_comb begin
    state_next       = state;
    load_record      = 1'b0;
    load_weight_head = 1'b0;
    load_weight_word = 1'b0;
    finish_weight    = 1'b0;
    load_register    = 1'b0;
    bad_range        = 1'b0;
    bad_packet       = 1'b0;

    if (pop && head_sop) begin
      // A new packet ends an unfinished weight packet
      bad_packet = state == WEIGHTS;
      state_next = IDLE;

      case (head_type)
        PACKET_SECTION: begin
          if (!head_eop) begin
            bad_packet = 1'b1;
            state_next = DISCARD;
          end
          else if (range_bad) begin
            bad_range = 1'b1;
          end
          else begin
            load_record = 1'b1;
          end
        end

        PACKET_CONFIG: begin
          if (!head_eop) begin
            bad_packet = 1'b1;
            state_next = DISCARD;
          end
          else begin
            load_register = 1'b1;
          end
        end

        PACKET_WEIGHTS: begin
          if (head_eop) begin
            bad_packet = 1'b1;
          end
          else begin
            load_weight_head = 1'b1;
            state_next       = WEIGHTS;
          end
        end

        default: begin
          bad_packet = 1'b1;
          if (!head_eop) begin
            state_next = DISCARD;
          end
        end
      endcase
    end
    else if (pop) begin
      case (state)
        IDLE: begin
          bad_packet = 1'b1;
          if (!head_eop) begin
            state_next = DISCARD;
          end
        end

        WEIGHTS: begin
          load_weight_word = 1'b1;
          if (weight_word == 2'd3) begin
            if (head_eop) begin
              finish_weight = 1'b1;
              state_next    = IDLE;
            end
            else begin
              bad_packet = 1'b1;
              state_next = DISCARD;
            end
          end
          else if (head_eop) begin
            bad_packet = 1'b1;
            state_next = IDLE;
          end
        end

        default: begin
          if (head_eop) begin
            state_next = IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      state        <= IDLE;
      range_error  <= 1'b0;
      packet_error <= 1'b0;
    end
    else begin
      state        <= state_next;
      range_error  <= bad_range;
      packet_error <= bad_packet;
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (load_weight_head) begin
      weight_word <= 2'd1;
    end
    else if (load_weight_word) begin
      weight_word <= weight_word + 2'd1;
    end
  end

  // ==========================================================================
  // Section record output
  // ==========================================================================

  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      record_held      <= 1'b0;
      record_discarded <= 1'b0;
    end
    else if (load_record) begin
      record_held      <= 1'b1;
      record_discarded <= head_discarded || head_stale;
    end
    else if (record_ready || record_discarded) begin
      record_held      <= 1'b0;
      record_discarded <= 1'b0;
    end
    else if (discard_record && record_held) begin
      record_discarded <= 1'b1;
    end
  end

  assign record_valid = record_held && !record_discarded;

  always_ff @(posedge clk_quarter) begin
    if (load_record) begin
      record_symbol    <= head_data[59:56];
      record_layer     <= head_data[49:48];
      record_section   <= head_data[43:32];
      record_start_prb <= head_data[30:22];
      record_num_prb   <= head_data[20:12];
      record_beam      <= head_data[6:0];
    end
  end

  // ==========================================================================
  // Beam weight output
  // ==========================================================================

  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      weight_valid <= 1'b0;
    end
    else if (finish_weight) begin
      weight_valid <= 1'b1;
    end
    else if (weight_ready) begin
      weight_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (load_weight_head) begin
      weight_symbol <= head_data[59:56];
      weight_beam   <= head_data[6:0];
    end
  end

  for (genvar part = 0; part < 3; part++) begin : g_vector
    always_ff @(posedge clk_quarter) begin
      if (load_weight_word && weight_word == 2'(part + 1)) begin
        weight_vector[64*part +: 64] <= head_data;
      end
    end
  end

  // ==========================================================================
  // Register write output
  // ==========================================================================

  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      reg_write <= 1'b0;
    end
    else begin
      reg_write <= load_register;
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (load_register) begin
      reg_address <= head_data[47:40];
      reg_data    <= head_data[31:0];
    end
  end

endmodule
