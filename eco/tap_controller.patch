--- a/rtl/tap_controller.sv
+++ b/rtl/tap_controller.sv
@@ -37,7 +37,7 @@
   localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
   localparam logic [3:0]  IR_BIST_ADDR   = 4'b1010;
   localparam logic [3:0]  IR_CAPTURE     = 4'b0001;
-  localparam logic [31:0] IDCODE_VALUE   = 32'h10A7_0001;
+  localparam logic [31:0] IDCODE_VALUE   = 32'h20A7_0001;
 
   tap_state_t  state;
   tap_state_t  state_next;
@@ -104,8 +104,10 @@
     ir_shift <= ir_shift_next;
   end
 
-  // Update the instruction
-  always_ff @(posedge tck or negedge trst_n) begin
+  // Update the instruction at the falling edge
+  // The state changes only at a rising edge, so Update-IR or Test-Logic-Reset
+  // holds through the high phase that this edge ends.
+  always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n) begin
       instruction <= IR_IDCODE;
     end else if (state == TEST_LOGIC_RESET) begin
@@ -183,8 +185,8 @@
     dr_shift <= dr_shift_next;
   end
 
-  // Update BIST_CTRL
-  always_ff @(posedge tck or negedge trst_n) begin
+  // Update BIST_CTRL at the falling edge
+  always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n) begin
       run_q  <= 1'b0;
       mask_q <= '0;
