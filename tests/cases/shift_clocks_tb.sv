// ============================================================================
// shift_clocks_tb.sv  Phase outputs in shift mode on scan_clk
// ============================================================================
// +trial=reset releases rst_n several times and reads the phase outputs
// after each release. +trial=start takes the block from its start state with
// rst_n held low, so that only the first edge may realign the divider.

`timescale 1ps/1ps

module shift_clocks_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam time SCAN_HALF_PERIOD = 2500;
  localparam time MODE_ENTRY       = 100;
  localparam int  EDGES_CHECKED    = 24;

  // Minimum rst_n length and three longer ones, one release in each phase
  localparam int RESET_LENGTHS [4] = '{8, 9, 10, 11};

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================
  // clk_core and ul_clk stay low. scan_mode and scan_en rise before the
  // first scan_clk edge, so that every clock gate sees its test enable
  // change while its clock is low.

  logic         clk_core  = 1'b0;
  logic         ul_clk    = 1'b0;
  logic         scan_clk  = 1'b0;
  logic         rst_n     = 1'b0;
  logic         ul_rst_n  = 1'b0;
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
  logic         eg_ready  = 1'b0;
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

  initial begin
    #MODE_ENTRY;
    scan_mode = 1'b1;
    scan_en   = 1'b1;
  end

  always #SCAN_HALF_PERIOD scan_clk = !scan_clk;

  // ==========================================================================
  // Checks
  // ==========================================================================

  string label = "rtl";
  string trial = "reset";
  int    edges;
  int    misses;

  task automatic miss(string message);
    misses++;
    if (misses <= 20) begin
      $display("FAIL shift_clocks %s %s", label, message);
    end
  endtask

  // Divider count n shows as up_phase = n[0] and cp_phase = eg_phase = &n.
  function automatic logic [2:0] phase_of(int count);
    logic [1:0] bits = 2'(count);
    return {bits[0], &bits, &bits};
  endfunction

  // A phase output may change only on a rising edge of scan_clk.
  always @(up_phase or cp_phase or eg_phase) begin
    if ($time > MODE_ENTRY && !(scan_clk === 1'b1 && $time % (2 * SCAN_HALF_PERIOD) == SCAN_HALF_PERIOD)) begin
      miss($sformatf("phase outputs changed between scan_clk edges at %0t", $time));
    end
  end

  // Read in the low half of the cycle after each edge
  task automatic read_phase(output logic [2:0] seen);
    @(posedge scan_clk);
    @(negedge scan_clk);
    seen = {up_phase, cp_phase, eg_phase};
    edges++;
  endtask

  // The edge that samples rst_n high is edge 0, edge 1 loads 3 into the
  // divider, and the count then steps by one on every edge.
  task automatic run_reset(int reset_cycles);
    logic [2:0] seen;
    @(negedge scan_clk) rst_n = 1'b0;
    repeat (reset_cycles) @(posedge scan_clk);
    @(negedge scan_clk) rst_n = 1'b1;
    read_phase(seen);
    for (int edge_number = 1; edge_number <= EDGES_CHECKED; edge_number++) begin
      read_phase(seen);
      if (seen !== phase_of(edge_number + 2)) begin
        miss($sformatf("up_phase cp_phase eg_phase: reset %0d cycles, edge %0d after release reads %b, expected %b",
                       reset_cycles, edge_number, seen, phase_of(edge_number + 2)));
      end
    end
  endtask

  // From the start state the first edge may load 3 or step the count, and
  // later edges step it. The phase registers must take the first edge too.
  task automatic run_start();
    logic [2:0] seen [1:EDGES_CHECKED];
    int         first_count = -1;
    for (int edge_number = 1; edge_number <= EDGES_CHECKED; edge_number++) begin
      read_phase(seen[edge_number]);
    end
    for (int count = 0; count < 4; count++) begin
      bit counts = 1'b1;
      for (int edge_number = 2; edge_number <= EDGES_CHECKED; edge_number++) begin
        counts &= seen[edge_number] === phase_of(count + edge_number - 1);
      end
      if (counts) begin
        first_count = count;
      end
    end
    if (first_count < 0) begin
      miss($sformatf("phase outputs do not count from edge 2: %p", seen));
    end else if (seen[1] !== phase_of(first_count)) begin
      miss($sformatf("first edge: up_phase cp_phase eg_phase read %b after edge 1, expected %b as edge 2 reads %b",
                     seen[1], phase_of(first_count), seen[2]));
    end
  endtask

  // ==========================================================================
  // Trials
  // ==========================================================================

  initial begin
    logic start_enable;
    void'($value$plusargs("label=%s", label));
    void'($value$plusargs("trial=%s", trial));
    #1 start_enable = dut.clocks.core_enable;

    if (trial == "reset") begin
      foreach (RESET_LENGTHS[index]) begin
        run_reset(RESET_LENGTHS[index]);
      end
    end else if (trial == "start") begin
      $display("FIGURE shift_clocks_%s_core_enable_start %0d", label, start_enable);
      run_start();
    end else begin
      $fatal(1, "FAIL shift_clocks %s: unknown trial %s", label, trial);
    end

    $display("FIGURE shift_clocks_%s_edges %0d", label, edges);
    $display("FIGURE shift_clocks_%s_misses %0d", label, misses);
    if (misses == 0 && edges > 0) begin
      $display("PASS shift_clocks %s %s trial, %0d scan_clk edges", label, trial, edges);
    end else begin
      $display("FAIL shift_clocks %s: %0d misses in %0d scan_clk edges", label, misses, edges);
      $error("phase outputs wrong in shift");
    end
    $finish;
  end

endmodule
