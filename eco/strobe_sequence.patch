diff -Nru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -77,7 +77,8 @@
    "+test=overrun",
    "+test=passthrough",
    "+test=resets",
-   "+test=reset_min"
+   "+test=reset_min",
+   "+test=sequence"
   ]
  },
  "spec": "doc/specification.rst",
diff -Nru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -253,7 +253,13 @@
 Symbols are numbered by a 4-bit running count, modulo 16, which the U-plane
 source, the C-plane source and the IFFT share. It is not the O-RAN symbol ID.
 The block takes the number from ``eg_symbol`` at every strobe, and a strobe's
-symbol is normally the previous strobe's plus one.
+symbol is normally the previous strobe's plus one. A strobe whose symbol is
+not the previous strobe's plus one, modulo 16, is out of sequence. It sets
+error bit 0 and is otherwise taken like any other strobe. The previous strobe
+is the last one sampled since the reset, whether it started a sweep, was
+remembered or was dropped. The first strobe after a reset is never out of
+sequence. Scan shift loads the previous strobe's symbol with chain data, so
+``rst_n`` must be asserted after a scan test and before the first strobe.
 
 A strobe for symbol S starts the sweep of S. The sweep ends when its last
 subcarrier has been issued. Its end frees the section slot of S and ends the
@@ -385,6 +391,11 @@
 | strobe while another is        | Dropped, error bit 0.                                      |
 | remembered                     |                                                            |
 +--------------------------------+------------------------------------------------------------+
+| strobe out of sequence         | Taken as the other rows of this table give, and error bit  |
+| (section 7)                    | 0 is set. A strobe that is ignored sets nothing. If it     |
+|                                | also overruns or is dropped, that is one event and the bit |
+|                                | is set once.                                               |
++--------------------------------+------------------------------------------------------------+
 | strobe during the grid clear   | Remembered without an error, and its sweep starts when the |
 | after a reset                  | clear is done. A second strobe during the clear is dropped |
 |                                | with error bit 0.                                          |
@@ -439,8 +450,9 @@
 ===  ===============  ===========================================================
 Bit  Name             Set by
 ===  ===============  ===========================================================
-0    strobe overrun   a strobe during a sweep, or while another strobe is
-                      remembered
+0    strobe fault     a strobe during a sweep or while another strobe is
+                      remembered (overrun), or a strobe out of sequence
+                      (section 7)
 1    record dropped   a section record for a slot that already holds 32, with a
                       bad PRB range, or for the swept or an earlier symbol
 2    U-plane framing  a beat outside a section, a first beat inside an open
diff -Nru a/model/bpm_model_pkg.sv b/model/bpm_model_pkg.sv
--- a/model/bpm_model_pkg.sv
+++ b/model/bpm_model_pkg.sv
@@ -35,7 +35,7 @@
   localparam logic [3:0] OUTPUT_SHIFT_RESET = 4'd2;
 
   // cp_error bits
-  localparam int ERROR_OVERRUN = 0;
+  localparam int ERROR_STROBE  = 0;
   localparam int ERROR_RECORD  = 1;
   localparam int ERROR_FRAMING = 2;
   localparam int ERROR_PACKET  = 3;
@@ -309,6 +309,16 @@
   endfunction
 
   // ==========================================================================
+  // Strobe sequence
+  // ==========================================================================
+  // The previous strobe is the last one sampled since the reset, whether it
+  // started a sweep, was remembered or was dropped.
+  function automatic bit strobe_out_of_sequence(bit previous_valid, logic [3:0] previous_symbol,
+                                                logic [3:0] symbol);
+    return previous_valid && symbol != previous_symbol + 4'd1;
+  endfunction
+
+  // ==========================================================================
   // Grid ordering
   // ==========================================================================
   function automatic int symbol_distance(logic [3:0] symbol, logic [3:0] swept_symbol);
diff -Nru a/rtl/bpm_status.sv b/rtl/bpm_status.sv
--- a/rtl/bpm_status.sv
+++ b/rtl/bpm_status.sv
@@ -20,7 +20,7 @@
   input  logic        packet_error,
   input  logic        status_clear,
 
-  // Strobe overrun, held four core cycles (clk_core)
+  // Strobe fault, held four core cycles (clk_core)
   input  logic        overrun,
 
   output logic [15:0] cp_drop_count,
diff -Nru a/rtl/bpm_sweep.sv b/rtl/bpm_sweep.sv
--- a/rtl/bpm_sweep.sv
+++ b/rtl/bpm_sweep.sv
@@ -120,11 +120,21 @@
     end
   end
 
-  // Overrun pulse, held four core cycles so that one clk_quarter edge sees it
+  // ==========================================================================
+  // Strobe fault
+  // ==========================================================================
+  // An overrun and an out-of-sequence symbol share error bit 0. The pulse and
+  // its port keep the overrun names, which the layout ECO matches.
+
+  logic out_of_sequence;
+
+  assign out_of_sequence = expected_valid && strobe_symbol != expected_symbol;
+
+  // Fault pulse, held four core cycles so that one clk_quarter edge sees it
   always_ff @(posedge clk_core) begin
     if (core_reset) begin
       overrun_count <= 3'd0;
-    end else if (strobe_event && (sweep_active || pending)) begin
+    end else if (strobe_event && (sweep_active || pending || out_of_sequence)) begin
       overrun_count <= 3'd4;
     end else if (overrun_count != 3'd0) begin
       overrun_count <= overrun_count - 3'd1;
diff -Nru a/tb/bpm_tb.sv b/tb/bpm_tb.sv
--- a/tb/bpm_tb.sv
+++ b/tb/bpm_tb.sv
@@ -141,6 +141,7 @@
   `include "bpm_tb_runs_grid.svh"
   `include "bpm_tb_runs_control.svh"
   `include "bpm_tb_runs_reset.svh"
+  `include "bpm_tb_runs_sequence.svh"
 
   // ==========================================================================
   // Run selection
@@ -166,6 +167,7 @@
       "passthrough":  run_passthrough();
       "resets":       run_resets();
       "reset_min":    run_reset_min();
+      "sequence":     run_sequence();
       default:        fail($sformatf("unknown run %s", test_name));
     endcase
 
diff -Nru a/tb/bpm_tb_model.svh b/tb/bpm_tb_model.svh
--- a/tb/bpm_tb_model.svh
+++ b/tb/bpm_tb_model.svh
@@ -39,6 +39,9 @@
   logic [3:0]  last_strobed        = '0;
   bit          pending_undefined   = 1'b0;
   int          strobes_seen        = 0;
+  bit          previous_valid      = 1'b0;
+  logic [3:0]  previous_symbol     = '0;
+  longint      previous_quarter    = -1;
 
   // Stream packet being collected
   bit          cp_open = 1'b0;
@@ -63,6 +66,7 @@
     exp_drop_max        = 0;
     strobed_since_reset = 1'b0;
     pending_undefined   = 1'b0;
+    previous_valid      = 1'b0;
     cp_open             = 1'b0;
     cp_words.delete();
   endfunction
@@ -202,10 +206,16 @@
     beam_table_t beams;
 
     strobes_seen++;
+    if (strobe_out_of_sequence(previous_valid, previous_symbol, symbol))
+      exp_error[ERROR_STROBE] = 1'b1;
+    previous_valid   = 1'b1;
+    previous_symbol  = symbol;
+    previous_quarter = quarter_edges;
+
     if (sweeps.size() >= 2 ||
         (sweeps.size() == 1 && sweeps[0].done == 0 && half_edges < reset_e2_half + 256)) begin
-      exp_error[ERROR_OVERRUN] = 1'b1;
-      pending_undefined        = 1'b1;
+      exp_error[ERROR_STROBE] = 1'b1;
+      pending_undefined       = 1'b1;
       note($sformatf("strobe for symbol %0d dropped", symbol));
       return;
     end
@@ -219,7 +229,7 @@
     sweep.ready_low_seen = 1'b0;
     sweep.overrun        = (sweeps.size() == 1);
     if (sweep.overrun)
-      exp_error[ERROR_OVERRUN] = 1'b1;
+      exp_error[ERROR_STROBE] = 1'b1;
 
     undefined = pending_undefined ||
                 (strobed_since_reset && symbol != last_strobed + 4'd1);
diff -Nru a/tb/bpm_tb_runs_sequence.svh b/tb/bpm_tb_runs_sequence.svh
--- a/tb/bpm_tb_runs_sequence.svh
+++ b/tb/bpm_tb_runs_sequence.svh
@@ -0,0 +1,184 @@
+// ============================================================================
+// bpm_tb_runs_sequence.svh  Strobe sequence run
+// ============================================================================
+
+  // ==========================================================================
+  // Error bit 0 checks
+  // ==========================================================================
+  // The run states what it expects of bit 0, and the model must agree before
+  // the ports are compared with the model.
+  task automatic check_fault(string what, bit expected);
+    if (exp_error[ERROR_STROBE] !== expected)
+      fail($sformatf("bench: model gives error bit 0 = %b for %s", exp_error[ERROR_STROBE], what));
+    check_status(what);
+  endtask
+
+  // Called right after the edge that samples the strobe
+  task automatic expect_fault(string what);
+    int cycles = 0;
+    while (cp_error[ERROR_STROBE] !== 1'b1 && cycles < 16) begin
+      wait_quarter(1);
+      cycles++;
+    end
+    if (cp_error[ERROR_STROBE] !== 1'b1)
+      fail($sformatf("%s: error bit 0 not set within 16 clk_quarter cycles", what));
+    else
+      note($sformatf("%s: error bit 0 set %0d clk_quarter cycles after the strobe", what, cycles));
+    check_fault(what, 1'b1);
+  endtask
+
+  task automatic clear_status(string what);
+    send_register(REG_STATUS_CLEAR, 1);
+    cp_wait_idle();
+    check_fault(what, 1'b0);
+  endtask
+
+  // A strobe with no sweep in progress and none remembered
+  task automatic idle_strobe(logic [3:0] symbol);
+    wait_sweeps_done();
+    wait_quarter(20);
+    strobe(symbol);
+  endtask
+
+  // ==========================================================================
+  // STATUS_CLEAR around an out-of-sequence strobe
+  // ==========================================================================
+  // The clear's word is transferred offset clk_quarter cycles after the edge
+  // that samples the strobe. Within 4 cycles either order is allowed, so the
+  // flag may be kept or cleared, and the other flags must be clear.
+  task automatic clear_at_offset(logic [3:0] symbol, int offset);
+    string what;
+    string outcome;
+    what = $sformatf("STATUS_CLEAR %0d cycles from strobe %0d", offset, symbol);
+    wait_sweeps_done();
+    cp_wait_idle();
+    wait_quarter(20);
+
+    if (offset < 0) begin
+      send_register(REG_STATUS_CLEAR, 1);
+      wait_quarter(-offset);
+    end
+    strobe_request_symbol = symbol;
+    strobe_request        = 1'b1;
+    if (offset >= 0) begin
+      wait_quarter(offset);
+      send_register(REG_STATUS_CLEAR, 1);
+    end
+    while (strobe_request || eg_strobe)
+      wait_quarter(1);
+    cp_wait_idle();
+    if (cp_last_quarter - previous_quarter != offset)
+      fail($sformatf("bench: %s came %0d cycles apart", what, cp_last_quarter - previous_quarter));
+
+    if (offset < -4 || offset > 4) begin
+      check_fault(what, offset < 0);
+    end else begin
+      wait_quarter(20);
+      if (s_error[3:1] !== exp_error[3:1] || $isunknown(s_error[ERROR_STROBE]))
+        fail($sformatf("%s: cp_error %b", what, s_error));
+      else begin
+        outcome = (s_error[ERROR_STROBE] === 1'b1) ? "kept" : "cleared";
+        note($sformatf("%s: error bit 0 %s", what, outcome));
+      end
+    end
+    clear_status($sformatf("clear after %s", what));
+  endtask
+
+  // ==========================================================================
+  // sequence
+  // ==========================================================================
+  // Error bit 0 is set by a strobe whose symbol is not the previous strobe's
+  // plus one. The previous strobe is the last one sampled since the reset,
+  // dropped or not.
+  task automatic run_sequence();
+    plan_t      plan [$];
+    logic [3:0] symbol;
+    watchdog_ns = 800_000.0;
+
+    // In order through the wrap, with data
+    start_bench(13);
+    check_fault("first strobe after power-up, symbol 13", 1'b0);
+    for (int step = 1; step <= 4; step++) begin
+      symbol = 4'(13 + step);
+      plan.delete();
+      plan_symbol(symbol, 0, PRBS - 1, 2, plan);
+      send_plan_records(plan);
+      send_plan_uplane(plan, FATE_WRITE);
+      strobe_when_ready(symbol);
+      check_fault($sformatf("strobe %0d in order", symbol), 1'b0);
+    end
+
+    // Skipped, repeated and backward symbols
+    idle_strobe(3);
+    expect_fault("symbol 3 after 1");
+    clear_status("STATUS_CLEAR after symbol 3");
+    idle_strobe(3);
+    expect_fault("symbol 3 repeated");
+    clear_status("STATUS_CLEAR after symbol 3 repeated");
+    idle_strobe(2);
+    expect_fault("symbol 2 after 3");
+    clear_status("STATUS_CLEAR after symbol 2");
+
+    // Out of sequence and overrunning at once is one event, so a clear after
+    // the flag is seen leaves it clear.
+    wait_words(1500);
+    if (sweeps.size() != 1)
+      fail("bench: no sweep in progress for the overrun");
+    strobe(9);
+    expect_fault("symbol 9 during the sweep of 2");
+    wait_quarter(4);
+    clear_status("STATUS_CLEAR after symbol 9");
+    wait_quarter(40);
+    check_fault("no second event of symbol 9", 1'b0);
+
+    // A dropped strobe is still the previous one
+    while (sweeps.size() != 1 || sweeps[0].symbol != 9 || sweeps[0].done < 1000)
+      wait_quarter(1);
+    strobe(10);
+    wait_quarter(30);
+    strobe(11);
+    if (sweeps.size() != 2)
+      fail("bench: strobe 11 not dropped");
+    wait_sweeps_done();
+    clear_status("STATUS_CLEAR after the overrun of 10 and 11");
+    idle_strobe(12);
+    check_fault("symbol 12 after dropped 11", 1'b0);
+
+    // STATUS_CLEAR around the event
+    symbol = 12;
+    for (int offset = -5; offset <= 5; offset++) begin
+      symbol += 4'd5;
+      clear_at_offset(symbol, offset);
+    end
+
+    // The first strobe after each reset, with a strobe inside the second
+    wait_words(1000);
+    reset_pulse(16);
+    wait_reset_done();
+    strobe(symbol);
+    check_fault($sformatf("symbol %0d repeated after a reset", symbol), 1'b0);
+
+    rst_n = 1'b0;
+    wait_core(1);
+    wait_quarter(3);
+    strobe(symbol + 4'd3);
+    while (core_edges < reset_r + 15)
+      wait_core(1);
+    rst_n = 1'b1;
+    while (in_reset || core_edges < reset_f + 1)
+      wait_core(1);
+    strobe(symbol - 4'd1);
+    check_fault($sformatf("symbol %0d at the first cycle after a reset", symbol - 4'd1), 1'b0);
+
+    wait_quarter(100);
+    reset_pulse(16);
+    wait_reset_done();
+    symbol += 4'd9;
+    strobe(symbol);
+    check_fault($sformatf("symbol %0d after a reset", symbol), 1'b0);
+    idle_strobe(symbol + 4'd1);
+    check_fault($sformatf("symbol %0d in order after a reset", symbol + 4'd1), 1'b0);
+    idle_strobe(symbol + 4'd3);
+    expect_fault($sformatf("symbol %0d after %0d", symbol + 4'd3, symbol + 4'd1));
+    end_checks();
+  endtask
