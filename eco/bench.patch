--- a/tb/inter_pred_tb.sv
+++ b/tb/inter_pred_tb.sv
@@ -28,7 +28,7 @@
   localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
   localparam logic [3:0] IR_BIST_ADDR = 4'b1010;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
-  localparam logic [31:0] IDCODE_VALUE = 32'h10A7_0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h20A7_0001;
   localparam logic [11:0] ALL_MACROS = 12'hFFF;
 
   // March C- makes ten accesses to each of the 256 words, once for each of two backgrounds
@@ -761,11 +761,13 @@
 
   longint update_cycle = 0;
 
-  always @(posedge tck) begin
+  always @(posedge tck)
     tck_rise_time = $realtime;
+
+  // Take the cycle of the falling edge in Update-DR, where BIST_CTRL loads
+  always @(negedge tck)
     if (tap_model == UPDATE_DR)
       update_cycle = cycle;
-  end
 
   always @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
@@ -1454,6 +1456,7 @@
     bist_control(1'b0, 12'h000, previous);
     if (previous !== '0)
       fail($sformatf("BIST_CTRL %b after TAP reset, expected 0", previous));
+    tap_release_at_fall();
 
     // Run the rest
     release_cus(cu_total);
@@ -1461,6 +1464,40 @@
     finish_run();
   endtask
 
+  // Release trst_n at a falling edge of tck, with BYPASS and a mask loaded. The state is still
+  // Test-Logic-Reset at that edge, so the instruction and BIST_CTRL keep their cleared values.
+  task automatic tap_release_at_fall();
+    logic [127:0] captured;
+    logic [12:0]  previous;
+
+    // Load a mask and BYPASS, then reset with tck running
+    bist_control(1'b0, 12'hA5C, previous);
+    tap_instruction(IR_BYPASS);
+    @(negedge tck);
+    #3.3;
+    trst_n = 1'b0;
+    repeat (2) @(negedge tck);
+    trst_n = 1'b1;
+    $display("%10.1f ns  trst_n released at a falling edge of tck", $realtime);
+
+    // Read IDCODE without loading an instruction
+    tap_shift(1'b0, '0, 32, captured);
+    if (captured[31:0] !== IDCODE_VALUE)
+      fail($sformatf("DR after trst_n released at a falling edge reads %08h, expected IDCODE", captured[31:0]));
+
+    // Check that no run started and BIST_CTRL is clear
+    expect_bist_status('0, "after trst_n released at a falling edge");
+    bist_control(1'b0, 12'h3C6, previous);
+    if (previous !== '0)
+      fail($sformatf("BIST_CTRL %b after trst_n released at a falling edge, expected 0", previous));
+
+    // Read back the mask just written
+    bist_control(1'b0, 12'h000, previous);
+    if (previous !== {12'h3C6, 1'b0})
+      fail($sformatf("BIST_CTRL %b after a write, expected %b", previous, {12'h3C6, 1'b0}));
+    $display("%10.1f ns  IDCODE selected and BIST_CTRL clear after the release at a falling edge", $realtime);
+  endtask
+
   // Take the TAP through Pause-IR, Pause-DR and the arcs that skip a shift
   task automatic tap_pause_paths();
     logic [127:0] captured;
@@ -1577,7 +1614,7 @@
     while (cmd_next < CMD_BEATS * (c + 1))
       @(negedge clk);
     bist_control(1'b1, ALL_MACROS, previous);
-    request_cycle = cycle;
+    request_cycle = update_cycle;
     if (previous !== {ALL_MACROS, 1'b0})
       fail($sformatf("BIST_CTRL captured %b, expected its own value", previous));
     if (pred_next >= PRED_BEATS * (c + 1))
@@ -1718,6 +1755,54 @@
       fail($sformatf("BIST_CTRL %b after TAP reset, expected 0", previous));
   endtask
 
+  // Load RUN and stop tck low just after the falling edge in Update-DR, for two March tests' time
+  // with clk running. RUN loads at that edge, so the run must be over by the first read after
+  // tck resumes.
+  task automatic bist_stopped_update();
+    logic [127:0] captured;
+    logic [14:0]  status;
+    logic [12:0]  previous;
+    logic         tdo;
+    longint       stop_cycle;
+    longint       resume_cycle;
+
+    // Shift RUN with every macro, and stop in Update-DR
+    tap_instruction(IR_BIST_CTRL);
+    @(negedge tck);
+    captured = '0;
+    tap_moves("100", SHIFT_DR);
+    tap_shift_part(128'({ALL_MACROS, 1'b1}), 0, 13, captured);
+    tap_moves("1", UPDATE_DR);
+    tck_run = 1'b0;
+    stop_cycle = cycle;
+    if (captured[12:0] !== '0)
+      fail($sformatf("BIST_CTRL captured %b before the stopped update, expected 0", captured[12:0]));
+    $display("%10.1f ns  tck stopped low in Update-DR after the falling edge, RUN 1", $realtime);
+
+    // Resume once the time of two March tests has passed
+    repeat (2 * MARCH_CYCLES) @(negedge clk);
+    resume_cycle = cycle;
+    tck_run = 1'b1;
+    tap_step(1'b0, 1'b0, tdo);
+    $display("%10.1f ns  tck resumed after %0d clk cycles", $realtime, resume_cycle - stop_cycle);
+
+    // Read BIST_STATUS once
+    tap_instruction(IR_BIST_STATUS);
+    bist_status(status);
+    if (status !== 15'b101)
+      fail($sformatf("BIST_STATUS %b at the first read after tck resumed in Update-DR, expected %b (DONE, PASS): RUN did not load at the falling edge",
+                     status, 15'b101));
+    if (tpl_fall_cycle <= stop_cycle || tpl_rise_cycle <= tpl_fall_cycle || tpl_rise_cycle >= resume_cycle)
+      fail("the March test did not run while tck was stopped in Update-DR");
+    $display("%10.1f ns  March test run with tck stopped, DONE at the first read, BIST_STATUS %b", $realtime, status);
+
+    // Clear RUN
+    bist_control(1'b0, ALL_MACROS, previous);
+    if (previous !== {ALL_MACROS, 1'b1})
+      fail($sformatf("BIST_CTRL captured %b, expected %b", previous, {ALL_MACROS, 1'b1}));
+    expect_bist_status('0, "after RUN cleared");
+  endtask
+
   task automatic run_bist();
     logic [12:0] previous;
     longint      request_cycle;
@@ -1746,6 +1831,9 @@
     bist_cancel_waiting(2);
     bist_abort_late();
 
+    // Run a whole March test with tck stopped in Update-DR
+    bist_stopped_update();
+
     // Run the rest
     release_cus(cu_total);
     wait_cus(cu_total);
--- a/tests/bist/bist_tb.sv
+++ b/tests/bist/bist_tb.sv
@@ -21,7 +21,7 @@
   localparam logic [3:0] IR_BIST_ADDR = 4'b1010;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
   localparam logic [3:0] IR_CAPTURE = 4'b0001;
-  localparam logic [31:0] IDCODE_VALUE = 32'h10A7_0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h20A7_0001;
   localparam logic [11:0] ALL_MACROS = 12'hFFF;
 
   // Run length
@@ -284,10 +284,9 @@
                         {pattern[14:0], 1'b0}));
     end
 
-    // Set the mask, then RUN
+    // Set the mask, then RUN, which loads at the falling edge in Update-DR where bist_control returns
     bist_control(1'b0, ALL_MACROS, 13'd0);
     bist_control(1'b1, ALL_MACROS, {ALL_MACROS, 1'b0});
-    @(posedge tck);
     request_time = $realtime;
     request_cycle = cycle;
     $display("%10.1f ns  BIST requested on all %0d macros", $realtime, MACROS);
--- a/tests/reset/reset_tb.sv
+++ b/tests/reset/reset_tb.sv
@@ -27,6 +27,8 @@
   logic         apb_pready;
   logic         apb_pslverr;
   logic         tap_tdo;
+  logic         tap_tms = 1'b1;
+  logic         tap_tdi = 1'b0;
   int           unknown = 0;
 
   inter_pred dut (
@@ -68,8 +70,8 @@
     .apb_prdata  (apb_prdata),
     .apb_pready  (apb_pready),
     .apb_pslverr (apb_pslverr),
-    .tap_tms     (1'b1),
-    .tap_tdi     (1'b0),
+    .tap_tms     (tap_tms),
+    .tap_tdi     (tap_tdi),
     .tap_tdo     (tap_tdo),
     .scan_en     (1'b0),
     .scan_in     (16'b0),
@@ -77,10 +79,17 @@
     .test_mode   (1'b0)
   );
 
-  // Run the core and APB clocks, and leave tck stopped
+  // Run the core and APB clocks, and leave tck stopped until tck_run
+  logic tck_run = 1'b0;
+
   always #0.4545 clk = ~clk;
   always #2.5 pclk = ~pclk;
 
+  initial begin
+    wait (tck_run);
+    forever #10 tck = ~tck;
+  end
+
   // Report one output that is not 0 or 1
   task automatic expect_known(input string name, input logic value);
     if ($isunknown(value)) begin
@@ -89,6 +98,49 @@
     end
   endtask
 
+  // Flops of the instruction (slots 0 to 3), RUN (4) and the mask (5 to 16), checked by
+  // tap_flop_probe
+  logic [16:0] expected_flops = '0;
+  logic        check_inputs = 1'b0;
+  int          found_flops [17];
+  int          wrong_flops = 0;
+  int          flop_errors = 0;
+  event        flop_sample;
+
+  bind DFFASRHQNx1_ASAP7_75t_R tap_flop_probe u_tap_flop_probe (.QN(QN), .D(D));
+
+  task automatic check_flops(input logic [16:0] expected, input logic inputs, input string when);
+    expected_flops = expected;
+    check_inputs = inputs;
+    wrong_flops = 0;
+    -> flop_sample;
+    #0.001;
+    if (wrong_flops != 0) begin
+      $display("RESET CHECK: %0d TAP flops wrong %s", wrong_flops, when);
+      flop_errors++;
+    end
+  endtask
+
+  // Drive TMS and TDI after a falling edge of tck
+  task automatic tap_step(input logic tms, input logic tdi);
+    @(negedge tck);
+    tap_tms = tms;
+    tap_tdi = tdi;
+  endtask
+
+  // Shift the instruction or a data register from Run-Test/Idle, ending at the falling edge in Update
+  task automatic tap_load(input logic instruction, input int length, input logic [15:0] data);
+    tap_step(1'b1, 1'b0);
+    if (instruction)
+      tap_step(1'b1, 1'b0);
+    tap_step(1'b0, 1'b0);
+    tap_step(1'b0, 1'b0);
+    for (int i = 0; i < length; i++)
+      tap_step(i == length - 1, data[i]);
+    tap_step(1'b1, 1'b0);
+    tap_step(1'b0, 1'b0);
+  endtask
+
   initial begin
     // Assert every reset from the start, trst_n by an edge, with tck stopped
     #1;
@@ -120,7 +172,105 @@
     end else begin
       $display("RESET CHECK PASS: every control output is known after reset");
     end
+
+    // Find the TAP flops that load at the falling edge of tck
+    #1;
+    for (int i = 0; i < 17; i++)
+      if (found_flops[i] != 1) begin
+        $display("RESET CHECK: TAP flop slot %0d found %0d times in the netlist, expected once", i, found_flops[i]);
+        flop_errors++;
+      end
+
+    // Load BIST_CTRL with RUN and every mask bit, then an unlisted instruction, so that each flop
+    // leaves its cleared value
+    tck_run = 1'b1;
+    tap_step(1'b0, 1'b0);
+    tap_load(1'b1, 4, 16'b1000);
+    tap_load(1'b0, 13, {3'b000, 12'hFFF, 1'b1});
+    tap_load(1'b1, 4, 16'b1110);
+    #1;
+    check_flops({12'hFFF, 1'b1, 4'b1110}, 1'b1, "after loading BIST_CTRL and the instruction");
+
+    // Assert trst_n with tck running
+    @(posedge tck);
+    #3;
+    tap_tms = 1'b1;
+    trst_n = 1'b0;
+    #1;
+    check_flops({12'h000, 1'b0, 4'b0001}, 1'b0, "with trst_n low");
+
+    // Release it at a falling edge
+    // At that edge the state is still Test-Logic-Reset, so each flop's D input must already be its
+    // cleared value, whether the clear or the clock acts last.
+    repeat (2) @(negedge tck);
+    trst_n = 1'b1;
+    $display("trst_n released at a falling edge of tck at %0t", $time);
+    #1;
+    check_flops({12'h000, 1'b0, 4'b0001}, 1'b1, "at the falling edge that releases trst_n");
+    for (int i = 1; i <= 3; i++) begin
+      @(negedge tck);
+      #1;
+      check_flops({12'h000, 1'b0, 4'b0001}, 1'b1, $sformatf("at falling edge %0d after the release", i));
+    end
+    if (flop_errors != 0) begin
+      $display("RESET CHECK FAIL: the TAP flops failed %0d of the checks around a release of trst_n at a falling edge of tck", flop_errors);
+      $error("TAP flops wrong after a release at a falling edge");
+    end else begin
+      $display("RESET CHECK PASS: the 17 TAP flops keep their cleared values after trst_n released at a falling edge of tck");
+    end
     $finish;
   end
 
 endmodule
+
+// Probe of one flop in the netlist
+// It is bound to every DFFASRHQNx1 and picks the TAP's instruction, RUN and mask flops by their
+// instance names, which differ only in the suffix between the synthesized and the ECO netlist.
+module tap_flop_probe (
+  input logic QN,
+  input logic D
+);
+
+  int    slot = -1;
+  string name = "";
+
+  function automatic int find(input string text, input string part);
+    for (int i = 0; i + part.len() <= text.len(); i++)
+      if (text.substr(i, i + part.len() - 1) == part)
+        return i;
+    return -1;
+  endfunction
+
+  // Take the slot from the name
+  initial begin
+    string path;
+    int    start;
+    path = $sformatf("%m");
+    start = find(path, "u_tap_controller.");
+    if (start >= 0) begin
+      name = path.substr(start + 17, path.len() - 1);
+      if (find(name, "instruction[") == 0)
+        slot = name.substr(12, 12).atoi();
+      else if (find(name, "run_q$") == 0)
+        slot = 4;
+      else if (find(name, "mask_q[") == 0)
+        slot = 5 + name.substr(7, find(name, "]") - 1).atoi();
+      if (slot >= 0) begin
+        name = name.substr(0, find(name, "$") - 1);
+        reset_tb.found_flops[slot]++;
+      end
+    end
+  end
+
+  // Compare the stored value, and D where asked
+  always @(reset_tb.flop_sample)
+    if (slot >= 0) begin
+      if (QN !== !reset_tb.expected_flops[slot]
+          || (reset_tb.check_inputs && D !== reset_tb.expected_flops[slot])) begin
+        $display("RESET CHECK: %s holds %b with D %b at %0t, expected %b", name, !QN, D, $time,
+                 reset_tb.expected_flops[slot]);
+        reset_tb.wrong_flops++;
+      end
+    end
+
+endmodule
