// ============================================================================
// bpm_combiner.sv  Complex multiply lanes, lane sum, round and saturate
// ============================================================================

module bpm_combiner
  import bpm_pkg::*;
(
  input  logic                               clk_core,
  input  logic                               core_reset,

  input  logic                               issue_valid,
  input  logic [2:0]                         issue_subcarrier,
  input  logic [2:0]                         issue_antenna,
  input  logic [3:0]                         sweep_shift,

  input  logic [LAYERS*WORD_BITS-1:0]        word_data,
  input  logic [LAYERS*VECTOR_BITS-1:0]      weight_data,

  output logic                               sample_valid,
  output logic [2:0]                         sample_antenna,
  output logic [SAMPLE_BITS-1:0]             sample_data
);

  localparam int PART_BITS  = 22;
  localparam int LANE_BITS  = 29;
  localparam int SUM_BITS   = 31;
  localparam int SCALE_BITS = SUM_BITS - SHIFT_BASE;

  // ==========================================================================
  // Stage A: issue register
  // ==========================================================================
  // The swap of the weight bank and the load of the word register land on the
  // edge that ends the first issue of a PRB or word, so selection waits a cycle.

  logic       a_valid;
  logic [2:0] a_subcarrier;
  logic [2:0] a_antenna;
  logic [3:0] a_shift;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    a_subcarrier <= issue_subcarrier;
    a_antenna    <= issue_antenna;
    a_shift      <= sweep_shift;
  end

  // ==========================================================================
  // Stage B: sample and weight select
  // ==========================================================================

  logic signed [15:0] b_x_i [LAYERS];
  logic signed [15:0] b_x_q [LAYERS];
  logic signed [11:0] b_w_i [LAYERS];
  logic signed [11:0] b_w_q [LAYERS];
  logic               b_valid;
  logic [2:0]         b_antenna;
  logic [3:0]         b_shift;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    b_antenna <= a_antenna;
    b_shift   <= a_shift;
  end

  for (genvar l = 0; l < LAYERS; l++) begin : g_select
    logic [SAMPLE_BITS-1:0] sample;
    logic [23:0]            weight;

    assign sample = word_data[l*WORD_BITS + a_subcarrier*SAMPLE_BITS +: SAMPLE_BITS];
    assign weight = weight_data[l*VECTOR_BITS + a_antenna*24 +: 24];

    always_ff @(posedge clk_core) begin
      b_x_i[l] <= sample[15:0];
      b_x_q[l] <= sample[31:16];
      b_w_i[l] <= weight[11:0];
      b_w_q[l] <= weight[23:12];
    end
  end

  // ==========================================================================
  // Stage C: partial products
  // ==========================================================================
  // Each 16x12 product is split by weight bits into a signed upper part
  // (bits 11:6) and an unsigned lower part (bits 5:0), which stage D adds.

  logic signed [PART_BITS-1:0] c_ii_high [LAYERS];
  logic signed [PART_BITS-1:0] c_ii_low  [LAYERS];
  logic signed [PART_BITS-1:0] c_qq_high [LAYERS];
  logic signed [PART_BITS-1:0] c_qq_low  [LAYERS];
  logic signed [PART_BITS-1:0] c_iq_high [LAYERS];
  logic signed [PART_BITS-1:0] c_iq_low  [LAYERS];
  logic signed [PART_BITS-1:0] c_qi_high [LAYERS];
  logic signed [PART_BITS-1:0] c_qi_low  [LAYERS];
  logic                        c_valid;
  logic [2:0]                  c_antenna;
  logic [3:0]                  c_shift;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    c_antenna <= b_antenna;
    c_shift   <= b_shift;
  end

  for (genvar l = 0; l < LAYERS; l++) begin : g_product
    logic signed [PART_BITS-1:0] x_i;
    logic signed [PART_BITS-1:0] x_q;
    logic signed [PART_BITS-1:0] w_i_high;
    logic signed [PART_BITS-1:0] w_i_low;
    logic signed [PART_BITS-1:0] w_q_high;
    logic signed [PART_BITS-1:0] w_q_low;

    assign x_i      = PART_BITS'(b_x_i[l]);
    assign x_q      = PART_BITS'(b_x_q[l]);
    assign w_i_high = PART_BITS'(signed'(b_w_i[l][11:6]));
    assign w_i_low  = {16'd0, b_w_i[l][5:0]};
    assign w_q_high = PART_BITS'(signed'(b_w_q[l][11:6]));
    assign w_q_low  = {16'd0, b_w_q[l][5:0]};

    always_ff @(posedge clk_core) begin
      c_ii_high[l] <= x_i * w_i_high;
      c_ii_low[l]  <= x_i * w_i_low;
      c_qq_high[l] <= x_q * w_q_high;
      c_qq_low[l]  <= x_q * w_q_low;
      c_iq_high[l] <= x_i * w_q_high;
      c_iq_low[l]  <= x_i * w_q_low;
      c_qi_high[l] <= x_q * w_i_high;
      c_qi_low[l]  <= x_q * w_i_low;
    end
  end

  // ==========================================================================
  // Stage D: complex product per lane
  // ==========================================================================

  logic signed [LANE_BITS-1:0] d_lane_i [LAYERS];
  logic signed [LANE_BITS-1:0] d_lane_q [LAYERS];
  logic                        d_valid;
  logic [2:0]                  d_antenna;
  logic [3:0]                  d_shift;
  logic [15:0]                 d_round;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    d_antenna <= c_antenna;
    d_shift   <= c_shift;
    d_round   <= 16'(1) << c_shift;
  end

  for (genvar l = 0; l < LAYERS; l++) begin : g_lane
    logic signed [LANE_BITS-1:0] ii_high;
    logic signed [LANE_BITS-1:0] qq_high;
    logic signed [LANE_BITS-1:0] iq_high;
    logic signed [LANE_BITS-1:0] qi_high;
    logic signed [LANE_BITS-1:0] ii_low;
    logic signed [LANE_BITS-1:0] qq_low;
    logic signed [LANE_BITS-1:0] iq_low;
    logic signed [LANE_BITS-1:0] qi_low;

    assign ii_high = LANE_BITS'(c_ii_high[l]) <<< 6;
    assign qq_high = LANE_BITS'(c_qq_high[l]) <<< 6;
    assign iq_high = LANE_BITS'(c_iq_high[l]) <<< 6;
    assign qi_high = LANE_BITS'(c_qi_high[l]) <<< 6;
    assign ii_low  = LANE_BITS'(c_ii_low[l]);
    assign qq_low  = LANE_BITS'(c_qq_low[l]);
    assign iq_low  = LANE_BITS'(c_iq_low[l]);
    assign qi_low  = LANE_BITS'(c_qi_low[l]);

    always_ff @(posedge clk_core) begin
      d_lane_i[l] <= ii_high + ii_low - qq_high - qq_low;
      d_lane_q[l] <= iq_high + iq_low + qi_high + qi_low;
    end
  end

  // ==========================================================================
  // Stage E: lane sum with rounding bias
  // ==========================================================================
  // The bias is half of the final step, bit 10 + shift, decoded a stage early.
  // Bits below the fixed part of the step only carry into the kept bits.

  logic signed [SUM_BITS-1:0]   round_bias;
  logic signed [SUM_BITS-1:0]   lane_i [LAYERS];
  logic signed [SUM_BITS-1:0]   lane_q [LAYERS];
  logic signed [SUM_BITS-1:0]   sum_i;
  logic signed [SUM_BITS-1:0]   sum_q;
  logic signed [SCALE_BITS-1:0] e_coarse_i;
  logic signed [SCALE_BITS-1:0] e_coarse_q;
  logic                         e_valid;
  logic [2:0]                   e_antenna;
  logic [3:0]                   e_shift;

  assign round_bias = {5'b0, d_round, 10'b0};

  for (genvar l = 0; l < LAYERS; l++) begin : g_widen
    assign lane_i[l] = SUM_BITS'(d_lane_i[l]);
    assign lane_q[l] = SUM_BITS'(d_lane_q[l]);
  end

  assign sum_i = lane_i[0] + lane_i[1] + lane_i[2] + lane_i[3] + round_bias;
  assign sum_q = lane_q[0] + lane_q[1] + lane_q[2] + lane_q[3] + round_bias;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= d_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    e_antenna  <= d_antenna;
    e_shift    <= d_shift;
    e_coarse_i <= SCALE_BITS'(sum_i >>> SHIFT_BASE);
    e_coarse_q <= SCALE_BITS'(sum_q >>> SHIFT_BASE);
  end

  // ==========================================================================
  // Stage F: scale and saturate
  // ==========================================================================

  logic signed [SCALE_BITS-1:0] scaled_i;
  logic signed [SCALE_BITS-1:0] scaled_q;
  logic signed [15:0]           out_i;
  logic signed [15:0]           out_q;

  function automatic logic signed [15:0] saturate(input logic signed [SCALE_BITS-1:0] value);
    logic signed [SCALE_BITS-1:0] upper;
    logic signed [SCALE_BITS-1:0] lower;
    upper = SCALE_BITS'(16'sh7fff);
    lower = SCALE_BITS'(16'sh8000);
    if (value > upper) begin
      return 16'sh7fff;
    end
    if (value < lower) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  assign scaled_i = e_coarse_i >>> e_shift;
  assign scaled_q = e_coarse_q >>> e_shift;
  assign out_i    = saturate(scaled_i);
  assign out_q    = saturate(scaled_q);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= e_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    sample_antenna <= e_antenna;
    sample_data    <= {out_q, out_i};
  end

endmodule
