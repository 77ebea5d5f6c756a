--- a/rtl/bonito_bpu.sv
+++ b/rtl/bonito_bpu.sv
@@ -51,6 +51,7 @@
   logic        predict_enable;
   logic        loop_enable;
   logic        train_enable;
+  logic        early_override;
   logic [6:0]  occupancy;
   logic        clear_active;
   logic [6:0]  clear_row;
@@ -99,7 +100,8 @@
     .occupancy        (occupancy),
     .predict_enable   (predict_enable),
     .loop_enable      (loop_enable),
-    .train_enable     (train_enable)
+    .train_enable     (train_enable),
+    .early_override   (early_override)
   );
 
   // table clear after reset
@@ -154,6 +156,7 @@
     .scan_en               (scan_en),
     .predict_enable        (predict_enable),
     .loop_enable           (loop_enable),
+    .early_override        (early_override),
     .fetch_valid           (fetch_valid),
     .fetch_addr            (fetch_addr),
     .fetch_mask            (fetch_mask),
--- a/rtl/bpu_lookup.sv
+++ b/rtl/bpu_lookup.sv
@@ -4,6 +4,7 @@
   input  logic             scan_en,
   input  logic             predict_enable,
   input  logic             loop_enable,
+  input  logic             early_override,
 
   input  logic             fetch_valid,
   input  logic [42:0]      fetch_addr,
@@ -457,7 +458,7 @@
   always_comb begin
     for (int k = 0; k < 4; k++) begin
       f3_row[k] = f3_history_resolved[k][7:1] ^ {f3_history_resolved[k][9:8], 5'd0} ^ f3_tag[14:8];
-      f3_decide[k] = f3_active[k] && f3_hit[k] && (f3_confidence[k] == 4'd15) && predict_enable && loop_enable;
+      f3_decide[k] = f3_active[k] && f3_hit[k] && (f3_confidence[k] == 4'd15 || (early_override && f3_confidence[k] >= 4'd8)) && predict_enable && loop_enable;
     end
   end
 
--- a/rtl/bpu_registers.sv
+++ b/rtl/bpu_registers.sv
@@ -17,10 +17,11 @@
   input  logic [6:0]  occupancy,
   output logic        predict_enable,
   output logic        loop_enable,
-  output logic        train_enable
+  output logic        train_enable,
+  output logic        early_override
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4250_5502;
+  localparam logic [31:0] BLOCK_ID = 32'h4250_5503;
 
   localparam logic [2:0] ADDR_ID = 3'd0;
   localparam logic [2:0] ADDR_CTRL = 3'd1;
@@ -31,6 +32,7 @@
   localparam logic [2:0] ADDR_OVERRIDES = 3'd6;
   localparam logic [2:0] ADDR_TRAININGS = 3'd7;
   localparam logic [9:0] ADDR_FREEZE = 10'h008;
+  localparam logic [9:0] ADDR_OVERRIDE = 10'h009;
 
   // The request synchronizer and the acknowledge stay out of rst_n on purpose.
   // An acknowledge cut short by rst_n could answer the reg_clk side and then be
@@ -87,6 +89,8 @@
   logic       write_error;
   logic       at_freeze;
   logic       write_freeze;
+  logic       at_override;
+  logic       write_override;
 
   assign in_map = access_address[9:3] == 7'd0;
   assign offset = access_address[2:0];
@@ -94,6 +98,8 @@
   assign write_error = pending && access_write && in_map && offset == ADDR_ERROR;
   assign at_freeze = access_address == ADDR_FREEZE;
   assign write_freeze = pending && access_write && at_freeze;
+  assign at_override = access_address == ADDR_OVERRIDE;
+  assign write_override = pending && access_write && at_override;
 
   // FREEZE
   logic freeze;
@@ -109,6 +115,15 @@
     end
   end
 
+  // OVERRIDE
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      early_override <= 1'b1;
+    end else if (write_override) begin
+      early_override <= access_data[0];
+    end
+  end
+
   // event and error pulses, registered before use
   // An event pulse is dropped as it is registered when FREEZE will be set in
   // the cycle in which the counters add it, which leaves the counters as they are.
@@ -213,7 +228,7 @@
       end else if (in_map) begin
         acknowledge_data <= selected;
       end else begin
-        acknowledge_data <= {31'd0, at_freeze && freeze};
+        acknowledge_data <= {31'd0, (at_freeze && freeze) || (at_override && early_override)};
       end
     end
   end
