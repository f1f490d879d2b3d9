// ============================================================================
// bpm_model_pkg.sv  Reference model of the beam and PRB mapper
// ============================================================================

`timescale 1ns/1ps

package bpm_model_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int LAYERS            = 4;
  localparam int ANTENNAS          = 8;
  localparam int PRBS              = 273;
  localparam int SUBCARRIERS       = 3276;
  localparam int PRB_SUBCARRIERS   = 12;
  localparam int BEAT_SUBCARRIERS  = 4;
  localparam int WORD_SUBCARRIERS  = 8;
  localparam int BEATS_PER_PRB     = 3;
  localparam int GRID_WORDS        = 410;
  localparam int BEAMS             = 128;
  localparam int SECTIONS_PER_SLOT = 32;
  localparam int SYMBOLS           = 16;
  localparam int SHIFT_BASE        = 11;

  // ==========================================================================
  // Stream packets and registers
  // ==========================================================================
  localparam logic [3:0] PACKET_SECTION     = 4'h1;
  localparam logic [3:0] PACKET_WEIGHTS     = 4'h2;
  localparam logic [3:0] PACKET_CONFIG      = 4'h3;
  localparam int         WEIGHT_WORDS       = 4;
  localparam logic [7:0] REG_OUTPUT_SHIFT   = 8'h00;
  localparam logic [7:0] REG_STATUS_CLEAR   = 8'h01;
  localparam logic [3:0] OUTPUT_SHIFT_RESET = 4'd2;

  // cp_error bits
  localparam int ERROR_STROBE  = 0;
  localparam int ERROR_RECORD  = 1;
  localparam int ERROR_FRAMING = 2;
  localparam int ERROR_PACKET  = 3;

  // ==========================================================================
  // Types
  // ==========================================================================
  typedef logic [31:0]  sample_t;
  typedef logic [127:0] beat_t;
  typedef logic [191:0] vector_t;
  typedef logic [255:0] word_t;
  typedef logic [63:0]  cp_word_t;

  typedef struct packed {
    logic [3:0]  symbol;
    logic [1:0]  layer;
    logic [11:0] section;
    logic [8:0]  start_prb;
    logic [8:0]  num_prb;
    logic [6:0]  beam;
  } section_t;

  typedef enum logic [1:0] {
    GRID_WRITTEN,
    GRID_HELD,
    GRID_LATE
  } grid_action_t;

  typedef sample_t grid_t       [LAYERS][SUBCARRIERS];
  typedef vector_t beam_table_t [BEAMS];
  typedef word_t   symbol_words_t [SUBCARRIERS];

  // ==========================================================================
  // Grid mapping
  // ==========================================================================
  function automatic int subcarrier_word(int subcarrier);
    return subcarrier / WORD_SUBCARRIERS;
  endfunction

  // Half 0 holds subcarriers 8w..8w+3 in bits 127:0, half 1 the rest
  function automatic int subcarrier_half(int subcarrier);
    return (subcarrier / BEAT_SUBCARRIERS) % 2;
  endfunction

  function automatic int prb_subcarrier(int prb);
    return prb * PRB_SUBCARRIERS;
  endfunction

  function automatic int section_beats(int num_prb);
    return num_prb * BEATS_PER_PRB;
  endfunction

  function automatic int beat_subcarrier(int start_prb, int beat);
    return prb_subcarrier(start_prb) + beat * BEAT_SUBCARRIERS;
  endfunction

  function automatic int beat_word(int start_prb, int beat);
    return subcarrier_word(beat_subcarrier(start_prb, beat));
  endfunction

  function automatic int beat_half(int start_prb, int beat);
    return subcarrier_half(beat_subcarrier(start_prb, beat));
  endfunction

  // A beat fills a whole word with its neighbour only when both halves come
  // from the same section; the others are merged by read-modify-write.
  function automatic bit beat_is_lone_half(int start_prb, int num_prb, int beat);
    int first;
    int last;
    int subcarrier;
    first      = prb_subcarrier(start_prb);
    last       = prb_subcarrier(start_prb + num_prb) - 1;
    subcarrier = beat_subcarrier(start_prb, beat);
    if (subcarrier_half(subcarrier) == 0)
      return (subcarrier + 2 * BEAT_SUBCARRIERS - 1) > last;
    return (subcarrier - BEAT_SUBCARRIERS) < first;
  endfunction

  // ==========================================================================
  // Samples and weights
  // ==========================================================================
  function automatic sample_t make_sample(logic signed [15:0] i, logic signed [15:0] q);
    return {q, i};
  endfunction

  function automatic logic signed [15:0] sample_i(sample_t sample);
    return sample[15:0];
  endfunction

  function automatic logic signed [15:0] sample_q(sample_t sample);
    return sample[31:16];
  endfunction

  function automatic sample_t beat_sample(beat_t beat, int index);
    return beat[32 * index +: 32];
  endfunction

  function automatic sample_t word_sample(word_t word, int index);
    return word[32 * index +: 32];
  endfunction

  function automatic logic signed [11:0] weight_i(vector_t vector, int antenna);
    return vector[24 * antenna +: 12];
  endfunction

  function automatic logic signed [11:0] weight_q(vector_t vector, int antenna);
    return vector[24 * antenna + 12 +: 12];
  endfunction

  function automatic vector_t set_weight(vector_t vector, int antenna,
                                         logic signed [11:0] i, logic signed [11:0] q);
    vector_t result;
    result = vector;
    result[24 * antenna +: 24] = {q, i};
    return result;
  endfunction

  // ==========================================================================
  // C-plane packet encoders
  // ==========================================================================
  function automatic cp_word_t section_record(section_t section);
    cp_word_t word;
    word        = '0;
    word[63:60] = PACKET_SECTION;
    word[59:56] = section.symbol;
    word[49:48] = section.layer;
    word[43:32] = section.section;
    word[30:22] = section.start_prb;
    word[20:12] = section.num_prb;
    word[6:0]   = section.beam;
    return word;
  endfunction

  function automatic cp_word_t weight_word(logic [3:0] symbol, logic [6:0] beam,
                                           vector_t vector, int index);
    cp_word_t word;
    word = '0;
    if (index == 0) begin
      word[63:60] = PACKET_WEIGHTS;
      word[59:56] = symbol;
      word[6:0]   = beam;
    end else begin
      word = vector[64 * (index - 1) +: 64];
    end
    return word;
  endfunction

  function automatic cp_word_t register_write(logic [7:0] address, logic [31:0] data);
    cp_word_t word;
    word        = '0;
    word[63:60] = PACKET_CONFIG;
    word[47:40] = address;
    word[31:0]  = data;
    return word;
  endfunction

  // Bits a receiver must ignore in word 0 of each packet type
  function automatic cp_word_t reserved_mask(logic [3:0] packet_type);
    case (packet_type)
      PACKET_SECTION: return 64'h0000_0000_0000_0000
                           | (64'h3f << 50) | (64'hf << 44) | (64'h1 << 31)
                           | (64'h1 << 21) | (64'h1f << 7);
      PACKET_WEIGHTS: return 64'h00ff_ffff_ffff_ff80;
      PACKET_CONFIG:  return 64'h0fff_00ff_0000_0000;
      default:        return '0;
    endcase
  endfunction

  // ==========================================================================
  // Combiner arithmetic
  // ==========================================================================
  function automatic logic signed [15:0] round_saturate(longint accumulator, logic [3:0] output_shift);
    int     shift;
    longint rounded;
    shift   = SHIFT_BASE + int'(output_shift);
    rounded = (accumulator + (longint'(1) <<< (shift - 1))) >>> shift;
    if (rounded > 32767)
      return 16'sh7fff;
    if (rounded < -32768)
      return 16'sh8000;
    return rounded[15:0];
  endfunction

  function automatic sample_t combine(sample_t samples [LAYERS], vector_t vectors [LAYERS],
                                      int antenna, logic [3:0] output_shift);
    longint accumulator_i;
    longint accumulator_q;
    longint x_i;
    longint x_q;
    longint w_i;
    longint w_q;
    accumulator_i = 0;
    accumulator_q = 0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      x_i = longint'(sample_i(samples[layer]));
      x_q = longint'(sample_q(samples[layer]));
      w_i = longint'(weight_i(vectors[layer], antenna));
      w_q = longint'(weight_q(vectors[layer], antenna));
      accumulator_i += x_i * w_i - x_q * w_q;
      accumulator_q += x_i * w_q + x_q * w_i;
    end
    return make_sample(round_saturate(accumulator_i, output_shift),
                       round_saturate(accumulator_q, output_shift));
  endfunction

  function automatic word_t egress_word(sample_t samples [LAYERS], vector_t vectors [LAYERS],
                                        logic [3:0] output_shift);
    word_t word;
    for (int antenna = 0; antenna < ANTENNAS; antenna++)
      word[32 * antenna +: 32] = combine(samples, vectors, antenna, output_shift);
    return word;
  endfunction

  // ==========================================================================
  // Section lookup
  // ==========================================================================
  // Weights: the earliest record of the symbol and layer covering the PRB
  function automatic int covering_section(ref section_t sections [$], input logic [3:0] symbol,
                                          input int layer, input int prb);
    for (int index = 0; index < sections.size(); index++) begin
      if (sections[index].symbol == symbol && int'(sections[index].layer) == layer &&
          int'(sections[index].start_prb) <= prb &&
          prb < int'(sections[index].start_prb) + int'(sections[index].num_prb))
        return index;
    end
    return -1;
  endfunction

  // U-plane: the record keyed by symbol, layer and section ID
  function automatic int keyed_section(ref section_t sections [$], input logic [3:0] symbol,
                                       input logic [1:0] layer, input logic [11:0] section);
    for (int index = 0; index < sections.size(); index++) begin
      if (sections[index].symbol == symbol && sections[index].layer == layer &&
          sections[index].section == section)
        return index;
    end
    return -1;
  endfunction

  function automatic bit record_in_range(section_t section);
    return section.num_prb != 0 && int'(section.start_prb) + int'(section.num_prb) <= PRBS;
  endfunction

  // ==========================================================================
  // Expected egress of one symbol
  // ==========================================================================
  // Samples never written are zero in the grid; beams used must have been
  // written, because the weight store starts with random contents.
  function automatic void expected_symbol(ref grid_t grid, ref section_t sections [$],
                                          ref beam_table_t beams, input logic [3:0] symbol,
                                          input logic [3:0] output_shift, ref symbol_words_t words);
    vector_t prb_vector [LAYERS][PRBS];
    sample_t samples [LAYERS];
    vector_t vectors [LAYERS];
    int      index;

    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int prb = 0; prb < PRBS; prb++) begin
        index = covering_section(sections, symbol, layer, prb);
        prb_vector[layer][prb] = (index < 0) ? '0 : beams[sections[index].beam];
      end
    end

    for (int subcarrier = 0; subcarrier < SUBCARRIERS; subcarrier++) begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        samples[layer] = grid[layer][subcarrier];
        vectors[layer] = prb_vector[layer][subcarrier / PRB_SUBCARRIERS];
      end
      words[subcarrier] = egress_word(samples, vectors, output_shift);
    end
  endfunction

  // ==========================================================================
  // Strobe sequence
  // ==========================================================================
  // The previous strobe is the last one sampled since the reset, whether it
  // started a sweep, was remembered or was dropped.
  function automatic bit strobe_out_of_sequence(bit previous_valid, logic [3:0] previous_symbol,
                                                logic [3:0] symbol);
    return previous_valid && symbol != previous_symbol + 4'd1;
  endfunction

  // ==========================================================================
  // Grid ordering
  // ==========================================================================
  function automatic int symbol_distance(logic [3:0] symbol, logic [3:0] swept_symbol);
    logic [3:0] distance;
    distance = symbol - swept_symbol;
    return int'(distance);
  endfunction

  // Outcome of one grid access of a beat (or a full-word pair of beats) at
  // the moment the port arbiter grants it.
  function automatic grid_action_t grid_access(bit swept_valid, logic [3:0] swept_symbol,
                                               int pointer, logic [3:0] symbol, int word,
                                               bit section_found);
    int distance;
    if (!swept_valid)
      return GRID_HELD;
    distance = symbol_distance(symbol, swept_symbol);
    if (!section_found)
      return (distance == 0 || distance >= 8) ? GRID_LATE : GRID_HELD;
    if (distance == 0)
      return (word >= pointer) ? GRID_WRITTEN : GRID_LATE;
    if (distance == 1)
      return (word < pointer) ? GRID_WRITTEN : GRID_HELD;
    if (distance < 8)
      return GRID_HELD;
    return GRID_LATE;
  endfunction

endpackage
