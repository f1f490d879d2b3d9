// ============================================================================
// shift_clocks_scan_tb.sv  Scan shift through the core enable register
// ============================================================================
// +chains=FILE is the chain table of scan_tb. The core enable register sits
// in a chain, so a random stream clears it in about every second shift. The
// core gate must still pass every scan_clk edge, or the clk_core flip-flops
// of the chains miss shifts. The stream is twice the longest chain long, and
// every bit of it that reaches a scan_out is checked, so that the netlist's
// unknown start state is gone before the last bits leave.

`timescale 1ps/1ps

`define CORE_ENABLE_QN dut.\clocks.core_enable$_DFF_P_ .QN

module shift_clocks_scan_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  CHAINS           = 20;
  localparam time SCAN_HALF_PERIOD = 2500;
  localparam int  EXTRA_SHIFTS     = 64;
  localparam int  CHAIN_ROUNDS     = 2;

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================

  logic         clk_core  = 1'b0;
  logic         ul_clk    = 1'b0;
  logic         scan_clk  = 1'b0;
  logic         rst_n     = 1'b1;
  logic         ul_rst_n  = 1'b1;
  logic         scan_mode = 1'b1;
  logic         scan_en   = 1'b1;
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

  wire enable_cleared = `CORE_ENABLE_QN;

  always #SCAN_HALF_PERIOD scan_clk = !scan_clk;

  // ==========================================================================
  // Chain table
  // ==========================================================================

  string label = "scan";
  int    chain_length [CHAINS];
  bit    chain_inverts [CHAINS];
  int    longest;
  int    shifts;
  int    checked;
  int    mismatches;
  int    unknown_reads;
  int    cleared_shifts;

  task automatic fail(string message);
    mismatches++;
    if (mismatches <= 20) begin
      $display("FAIL shift_clocks %s %s", label, message);
    end
  endtask

  task automatic read_chains();
    string file_name;
    int    handle;
    int    index;
    int    length;
    int    inverts;
    int    listed;
    if (!$value$plusargs("chains=%s", file_name)) begin
      $fatal(1, "FAIL shift_clocks %s: no +chains=FILE", label);
    end
    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      $fatal(1, "FAIL shift_clocks %s: cannot read %s", label, file_name);
    end
    while ($fscanf(handle, "%d %d %d", index, length, inverts) == 3) begin
      if (index < 0 || index >= CHAINS || length <= 0) begin
        $fatal(1, "FAIL shift_clocks %s: bad line in %s (chain %0d, length %0d)", label, file_name, index, length);
      end
      chain_length[index]  = length;
      chain_inverts[index] = inverts != 0;
      longest = length > longest ? length : longest;
      listed++;
    end
    $fclose(handle);
    if (listed != CHAINS) begin
      $fatal(1, "FAIL shift_clocks %s: %0d chains in %s, not %0d", label, listed, file_name, CHAINS);
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================
  // The core enable register is read in the low half before each edge,
  // where the core gate's latch takes its enable.

  bit stream [CHAINS][$];

  initial begin
    void'($value$plusargs("label=%s", label));
    read_chains();
    foreach (stream[chain]) begin
      repeat (CHAIN_ROUNDS * longest + EXTRA_SHIFTS) stream[chain].push_back(1'($urandom));
    end

    for (shifts = 0; shifts < CHAIN_ROUNDS * longest + EXTRA_SHIFTS; ) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][shifts];
      end
      #(SCAN_HALF_PERIOD / 2);
      if (enable_cleared === 1'b1) begin
        cleared_shifts++;
      end
      @(posedge scan_clk);
      shifts++;
      #(SCAN_HALF_PERIOD / 2);

      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = shifts - chain_length[chain];
        automatic logic expected;
        if (position >= 0) begin
          expected = stream[chain][position] ^ chain_inverts[chain];
          checked++;
          if ($isunknown(scan_out[chain])) begin
            unknown_reads++;
          end
          if (scan_out[chain] !== expected) begin
            fail($sformatf("chain %0d reads %b after %0d shifts, bit %0d of the stream gives %b",
                           chain, scan_out[chain], shifts, position, expected));
          end
        end
      end
    end

    $display("FIGURE shift_clocks_%s_shifts %0d", label, shifts);
    $display("FIGURE shift_clocks_%s_enable_cleared %0d", label, cleared_shifts);
    $display("FIGURE shift_clocks_%s_bits_checked %0d", label, checked);
    $display("FIGURE shift_clocks_%s_mismatches %0d", label, mismatches);
    $display("FIGURE shift_clocks_%s_unknown_reads %0d", label, unknown_reads);
    if (cleared_shifts == 0) begin
      $display("FAIL shift_clocks %s: the stream never cleared the core enable register", label);
    end
    if (mismatches != 0) begin
      $display("FAIL shift_clocks %s: %0d mismatches", label, mismatches);
    end
    if (mismatches == 0 && cleared_shifts > 0) begin
      $display("PASS shift_clocks %s %0d chains, %0d bits, %0d shifts with the core enable register cleared",
               label, CHAINS, checked, cleared_shifts);
    end else begin
      $error("scan shift through the core enable register failed");
    end
    $finish;
  end

endmodule
