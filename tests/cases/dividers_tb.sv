// ============================================================================
// dividers_tb.sv  Divided clock edges after each reset
// ============================================================================
// The divided clocks are read at the divider gate outputs by hierarchical
// reference. NETLIST selects the gate cell's pin in a flat netlist.

`timescale 1ps/1ps

`ifdef NETLIST
  `define HALF_CLOCK    dut.\clocks.half_gate.gate .GCLK
  `define QUARTER_CLOCK dut.\clocks.quarter_gate.gate .GCLK
`else
  `define HALF_CLOCK    dut.clocks.clk_half
  `define QUARTER_CLOCK dut.clocks.clk_quarter
`endif

module dividers_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam time CORE_HALF_PERIOD = 452;
  localparam time UL_HALF_PERIOD   = 905;
  localparam int  EDGES_CHECKED    = 32;

  // Minimum rst_n length and longer ones, each released in all four
  // phases of the free-running divider
  localparam int RESET_LENGTHS [7] = '{8, 9, 10, 11, 12, 16, 23};
  localparam int PHASE_OFFSETS     = 4;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk_core = 1'b0;
  logic         ul_clk   = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_n    = 1'b0;
  logic         ul_rst_n = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [19:0]  scan_in   = '0;
  logic [19:0]  scan_out;
  logic         up_valid  = 1'b0;
  logic         up_ready;
  logic [127:0] up_data   = '0;
  logic         up_sop    = 1'b0;
  logic         up_eop    = 1'b0;
  logic [1:0]   up_layer  = '0;
  logic [11:0]  up_section = '0;
  logic [3:0]   up_symbol = '0;
  logic         cp_valid  = 1'b0;
  logic         cp_ready;
  logic [63:0]  cp_data   = '0;
  logic         cp_sop    = 1'b0;
  logic         cp_eop    = 1'b0;
  logic [15:0]  cp_drop_count;
  logic [3:0]   cp_error;
  logic         eg_valid;
  logic         eg_ready  = 1'b1;
  logic [255:0] eg_data;
  logic         eg_strobe = 1'b0;
  logic [3:0]   eg_symbol = '0;
  logic         ul_in_valid = 1'b0;
  logic [287:0] ul_in_data  = '0;
  logic         ul_out_valid;
  logic [287:0] ul_out_data;
  logic         up_phase;
  logic         cp_phase;
  logic         eg_phase;

  bpm dut (.*);

  wire half_clock    = `HALF_CLOCK;
  wire quarter_clock = `QUARTER_CLOCK;

  always #CORE_HALF_PERIOD clk_core = !clk_core;
  always #UL_HALF_PERIOD   ul_clk   = !ul_clk;

  // ==========================================================================
  // Checks
  // ==========================================================================

  string label = "rtl";
  int    trials;
  int    edges;
  int    misses;
  bit    watching;

  function automatic bit half_rises(int edge_number);
    return edge_number >= 2 && (edge_number - 2) % 2 == 0;
  endfunction

  function automatic bit quarter_rises(int edge_number);
    return edge_number >= 2 && (edge_number - 2) % 4 == 0;
  endfunction

  task automatic miss(string what, int reset_cycles, int offset, int edge_number, logic seen);
    misses++;
    if (misses <= 20) begin
      $display("FAIL dividers %s: reset %0d cycles, offset %0d, edge %0d after release, read %b",
               what, reset_cycles, offset, edge_number, seen);
    end
  endtask

  // A divided clock may rise only with a core edge. Core edges fall at
  // CORE_HALF_PERIOD plus whole periods.
  always @(posedge half_clock) begin
    if (watching && ($time - CORE_HALF_PERIOD) % (2 * CORE_HALF_PERIOD) != 0) begin
      miss("clk_half rose between core edges", 0, 0, -1, half_clock);
    end
  end

  always @(posedge quarter_clock) begin
    if (watching && ($time - CORE_HALF_PERIOD) % (2 * CORE_HALF_PERIOD) != 0) begin
      miss("clk_quarter rose between core edges", 0, 0, -1, quarter_clock);
    end
  end

  // Edge 0 is the first core edge that samples rst_n high, edge 1 ends the
  // reset, and both divided clocks rise first at edge 2.
  task automatic run_trial(int reset_cycles, int offset);
    repeat (offset) @(posedge clk_core);
    @(negedge clk_core) rst_n = 1'b0;
    repeat (reset_cycles) @(posedge clk_core);
    @(negedge clk_core) rst_n = 1'b1;

    for (int edge_number = 0; edge_number < 2 + EDGES_CHECKED; edge_number++) begin
      @(posedge clk_core);
      watching = edge_number >= 2;

      // High half of the core cycle
      #(CORE_HALF_PERIOD / 2);
      if (edge_number >= 2) begin
        edges++;
        if (half_clock !== half_rises(edge_number)) begin
          miss("clk_half", reset_cycles, offset, edge_number, half_clock);
        end
        if (quarter_clock !== quarter_rises(edge_number)) begin
          miss("clk_quarter", reset_cycles, offset, edge_number, quarter_clock);
        end
      end

      // Low half: both clocks low, phase outputs announce the next edge
      #(CORE_HALF_PERIOD);
      if (edge_number >= 2 && half_clock !== 1'b0) begin
        miss("clk_half in the low phase", reset_cycles, offset, edge_number, half_clock);
      end
      if (edge_number >= 2 && quarter_clock !== 1'b0) begin
        miss("clk_quarter in the low phase", reset_cycles, offset, edge_number, quarter_clock);
      end
      if (edge_number >= 1) begin
        if (up_phase !== half_rises(edge_number + 1)) begin
          miss("up_phase", reset_cycles, offset, edge_number + 1, up_phase);
        end
        if (cp_phase !== quarter_rises(edge_number + 1)) begin
          miss("cp_phase", reset_cycles, offset, edge_number + 1, cp_phase);
        end
        if (eg_phase !== quarter_rises(edge_number + 1)) begin
          miss("eg_phase", reset_cycles, offset, edge_number + 1, eg_phase);
        end
      end
    end
    watching = 1'b0;
    trials++;
  endtask

  // ==========================================================================
  // Trials
  // ==========================================================================
  // The first trial starts from the unknown power-up state.

  initial begin
    void'($value$plusargs("label=%s", label));
    #(10 * UL_HALF_PERIOD) ul_rst_n = 1'b1;
  end

  initial begin
    foreach (RESET_LENGTHS[index]) begin
      for (int offset = 0; offset < PHASE_OFFSETS; offset++) begin
        run_trial(RESET_LENGTHS[index], offset);
      end
    end

    $display("FIGURE dividers_%s_trials %0d", label, trials);
    $display("FIGURE dividers_%s_edges %0d", label, edges);
    $display("FIGURE dividers_%s_misses %0d", label, misses);
    if (misses == 0 && trials == $size(RESET_LENGTHS) * PHASE_OFFSETS) begin
      $display("PASS dividers %s", label);
    end else begin
      $display("FAIL dividers %s: %0d misses in %0d trials", label, misses, trials);
      $error("divider edges missed");
    end
    $finish;
  end

endmodule
