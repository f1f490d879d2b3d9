// ============================================================================
// scan_tb.sv  Shift through every scan chain
// ============================================================================
// +chains=FILE gives each chain's index, length and polarity, as traced
// from the netlist. A random stream enters every scan_in at once and must
// leave scan_out after exactly that many shifts.

`timescale 1ps/1ps

module scan_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  CHAINS           = 20;
  localparam time SCAN_HALF_PERIOD = 2500;
  localparam int  EXTRA_SHIFTS     = 64;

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

  always #SCAN_HALF_PERIOD scan_clk = !scan_clk;

  // ==========================================================================
  // Chain table
  // ==========================================================================

  int chain_length [CHAINS];
  bit chain_inverts [CHAINS];
  int longest;
  int mismatches;
  int shifts;

  task automatic fail(string message);
    mismatches++;
    if (mismatches <= 20) begin
      $display("FAIL scan %s", message);
    end
  endtask

  task automatic read_chains();
    string file_name;
    int    handle;
    int    index;
    int    length;
    int    inverts;
    bit    listed [CHAINS];
    if (!$value$plusargs("chains=%s", file_name)) begin
      $fatal(1, "FAIL scan: no +chains=FILE");
    end
    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      $fatal(1, "FAIL scan: cannot read %s", file_name);
    end
    while ($fscanf(handle, "%d %d %d", index, length, inverts) == 3) begin
      if (index < 0 || index >= CHAINS || length <= 0) begin
        $fatal(1, "FAIL scan: bad line in %s (chain %0d, length %0d)", file_name, index, length);
      end
      chain_length[index]  = length;
      chain_inverts[index] = inverts != 0;
      listed[index]        = 1'b1;
      longest = length > longest ? length : longest;
    end
    $fclose(handle);
    foreach (listed[chain]) begin
      if (!listed[chain]) begin
        $fatal(1, "FAIL scan: chain %0d is missing from %s", chain, file_name);
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================
  // scan_in changes in the low half of scan_clk. After s shifts, scan_out
  // of a chain of length L carries bit s - L of its stream. A chain one
  // flip-flop longer or shorter fails on a random stream with certainty
  // but for a chance of 2 to the power -64.

  bit stream [CHAINS][$];

  initial begin
    read_chains();
    foreach (stream[chain]) begin
      repeat (longest + EXTRA_SHIFTS) stream[chain].push_back(1'($urandom));
    end

    for (shifts = 0; shifts < longest + EXTRA_SHIFTS; ) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][shifts];
      end
      @(posedge scan_clk);
      shifts++;
      #(SCAN_HALF_PERIOD / 2);

      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = shifts - chain_length[chain];
        automatic logic expected;
        if (position >= 0 && position < EXTRA_SHIFTS) begin
          expected = stream[chain][position] ^ chain_inverts[chain];
          if (scan_out[chain] !== expected) begin
            fail($sformatf("chain %0d reads %b after %0d shifts, bit %0d of the stream gives %b",
                           chain, scan_out[chain], shifts, position, expected));
          end
        end
      end
    end

    $display("FIGURE scan_shift_cycles %0d", shifts);
    $display("FIGURE scan_mismatches %0d", mismatches);
    if (mismatches == 0 && longest > 0) begin
      $display("PASS scan %0d chains, %0d bits checked at each scan_out", CHAINS, EXTRA_SHIFTS);
    end else begin
      $display("FAIL scan: %0d mismatches", mismatches);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
