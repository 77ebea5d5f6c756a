--- a/rtl/bpu_registers.sv
+++ b/rtl/bpu_registers.sv
@@ -20,7 +20,7 @@
   output logic        train_enable
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4250_5501;
+  localparam logic [31:0] BLOCK_ID = 32'h4250_5502;
 
   localparam logic [2:0] ADDR_ID = 3'd0;
   localparam logic [2:0] ADDR_CTRL = 3'd1;
@@ -30,6 +30,7 @@
   localparam logic [2:0] ADDR_FLUSHES = 3'd5;
   localparam logic [2:0] ADDR_OVERRIDES = 3'd6;
   localparam logic [2:0] ADDR_TRAININGS = 3'd7;
+  localparam logic [9:0] ADDR_FREEZE = 10'h008;
 
   // The request synchronizer and the acknowledge stay out of rst_n on purpose.
   // An acknowledge cut short by rst_n could answer the reg_clk side and then be
@@ -84,13 +85,33 @@
   logic [2:0] offset;
   logic       write_ctrl;
   logic       write_error;
+  logic       at_freeze;
+  logic       write_freeze;
 
   assign in_map = access_address[9:3] == 7'd0;
   assign offset = access_address[2:0];
   assign write_ctrl = pending && access_write && in_map && offset == ADDR_CTRL;
   assign write_error = pending && access_write && in_map && offset == ADDR_ERROR;
+  assign at_freeze = access_address == ADDR_FREEZE;
+  assign write_freeze = pending && access_write && at_freeze;
+
+  // FREEZE
+  logic freeze;
+  logic freeze_next;
+
+  assign freeze_next = write_freeze ? access_data[0] : freeze;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      freeze <= 1'b0;
+    end else begin
+      freeze <= freeze_next;
+    end
+  end
 
   // event and error pulses, registered before use
+  // An event pulse is dropped as it is registered when FREEZE will be set in
+  // the cycle in which the counters add it, which leaves the counters as they are.
   logic event_lookup_q;
   logic event_flush_q;
   logic event_override_q;
@@ -107,10 +128,10 @@
       error_retire_q <= 1'b0;
       error_flush_q <= 1'b0;
     end else begin
-      event_lookup_q <= event_lookup;
-      event_flush_q <= event_flush;
-      event_override_q <= event_override;
-      event_training_q <= event_training;
+      event_lookup_q <= event_lookup && !freeze_next;
+      event_flush_q <= event_flush && !freeze_next;
+      event_override_q <= event_override && !freeze_next;
+      event_training_q <= event_training && !freeze_next;
       error_retire_q <= error_retire;
       error_flush_q <= error_flush;
     end
@@ -187,7 +208,13 @@
   // is stable whenever the acknowledge is high. Writes return zero.
   always_ff @(posedge clk) begin
     if (pending) begin
-      acknowledge_data <= (in_map && !access_write) ? selected : '0;
+      if (access_write) begin
+        acknowledge_data <= '0;
+      end else if (in_map) begin
+        acknowledge_data <= selected;
+      end else begin
+        acknowledge_data <= {31'd0, at_freeze && freeze};
+      end
     end
   end
 
