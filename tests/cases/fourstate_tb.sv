// ============================================================================
// fourstate_tb.sv  Control outputs known after reset
// ============================================================================
// Every register starts unknown. After each reset of minimum length no
// control output may read X or Z.

`timescale 1ps/1ps

module fourstate_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam time CORE_HALF_PERIOD = 452;
  localparam time UL_HALF_PERIOD   = 905;

  // Minimum lengths of rst_n (core cycles) and ul_rst_n (ul_clk cycles)
  localparam int CORE_RESET_CYCLES = 8;
  localparam int UL_RESET_CYCLES   = 4;

  // Long enough for the grid clear (512 core cycles) and one sweep start
  localparam int CHECK_CYCLES  = 1600;
  localparam int STROBE_CYCLE  = 700;
  localparam int SECOND_RESET  = 1200;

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

  always #CORE_HALF_PERIOD clk_core = !clk_core;
  always #UL_HALF_PERIOD   ul_clk   = !ul_clk;

  // ==========================================================================
  // Checks
  // ==========================================================================

  string label = "rtl";
  int    samples;
  int    unknown;
  int    egress_samples;
  bit    core_watch;
  bit    ul_watch;

  // A one-bit output arrives zero-extended
  task automatic look(string name, logic [19:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $display("FAIL fourstate %s reads %b at %0t ps", name, value, $time);
      end
    end
  endtask

  // Sampled in the low half of the core cycle, away from every edge
  always @(negedge clk_core) begin
    #(CORE_HALF_PERIOD / 2);
    if (core_watch) begin
      samples++;
      look("up_ready", up_ready);
      look("cp_ready", cp_ready);
      look("eg_valid", eg_valid);
      look("up_phase", up_phase);
      look("cp_phase", cp_phase);
      look("eg_phase", eg_phase);
      look("scan_out", scan_out);
      egress_samples += eg_valid === 1'b1;
    end
    if (ul_watch) begin
      look("ul_out_valid", ul_out_valid);
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  // rst_n changes in the low half of the core cycle, as a timed input.
  // Checks start at the second core edge after the reset ends (the first
  // divided edge) and one ul_clk edge after ul_rst_n rises.

  task automatic core_reset();
    core_watch = 1'b0;
    @(negedge clk_core) rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core) rst_n = 1'b1;
    repeat (3) @(posedge clk_core);
    core_watch = 1'b1;
  endtask

  task automatic ul_reset();
    ul_watch = 1'b0;
    @(negedge ul_clk) ul_rst_n = 1'b0;
    repeat (UL_RESET_CYCLES) @(posedge ul_clk);
    @(negedge ul_clk) ul_rst_n = 1'b1;
    @(posedge ul_clk);
    ul_watch = 1'b1;
  endtask

  // A design that never leaves reset must not hang the run
  initial begin
    #(4 * CHECK_CYCLES * 2 * CORE_HALF_PERIOD);
    $display("FAIL fourstate %s: time-out", label);
    $fatal(1, "time-out");
  end

  initial begin
    void'($value$plusargs("label=%s", label));
    fork
      core_reset();
      ul_reset();
    join

    // One strobe after the grid clear starts a sweep on unwritten sections
    repeat (STROBE_CYCLE) @(posedge clk_core);
    @(negedge clk_core);
    for (int cycle = 0; cycle < 4 && cp_phase !== 1'b1; cycle++) begin
      @(negedge clk_core);
    end
    eg_strobe = 1'b1;
    repeat (4) @(negedge clk_core);
    eg_strobe = 1'b0;

    // Both resets again in mid-run
    repeat (SECOND_RESET - STROBE_CYCLE) @(posedge clk_core);
    fork
      core_reset();
      ul_reset();
    join
    repeat (CHECK_CYCLES - SECOND_RESET) @(posedge clk_core);

    $display("FIGURE fourstate_%s_samples %0d", label, samples);
    $display("FIGURE fourstate_%s_unknown %0d", label, unknown);
    $display("FIGURE fourstate_%s_egress_samples %0d", label, egress_samples);
    if (unknown == 0 && samples > 0) begin
      $display("PASS fourstate %s", label);
    end else begin
      $display("FAIL fourstate %s: %0d unknown readings in %0d samples", label, unknown, samples);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
