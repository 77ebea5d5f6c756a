--- a/tb/bonito_bpu_model.sv
+++ b/tb/bonito_bpu_model.sv
@@ -76,6 +76,7 @@
     int        clear_cycles;
     int        occupancy;
     bit        freeze;
+    bit        early_override;
 
     // Every counter takes the events of a step (lookups, flushes, overrides, trainings) two cycles later, so each
     // step's totals are kept and the counters are derived from them with the FREEZE writes.
@@ -144,6 +145,7 @@
       fetch_ready = 0;
       freeze = 0;
       freeze_writes.delete();
+      early_override = 1;
       clear_outputs();
     endfunction
 
@@ -429,7 +431,7 @@
         block.generation[k] = generation_seen[k][loop_row];
 
         loop_direction = ({1'b0, iteration} + 11'd1 == {1'b0, entry.trip}) ? entry.exit_direction : !entry.exit_direction;
-        decided = block.slots[k] && hit && entry.confidence == 4'd15 && control[0] && control[1];
+        decided = block.slots[k] && hit && confident(entry.confidence) && control[0] && control[1];
         block.loop_decided[k] = decided;
         if (!block.slots[k] || !control[0])
           block.presented[k] = 0;
@@ -444,6 +446,11 @@
       accepted_block = block;
     endfunction
 
+    // confidence from which a hit decides its slot
+    function bit confident(bit [3:0] confidence);
+      return early_override ? confidence >= 4'd8 : confidence == 4'd15;
+    endfunction
+
     function void train(bonito_bpu_block block, bit [3:0] retire_slots, bit [3:0] taken);
       bonito_bpu_training training;
       bit [4:0] row;
@@ -605,7 +612,7 @@
 
     function bit [31:0] read_register(bit [9:0] address);
       case (address)
-        10'h000: return 32'h4250_5502;
+        10'h000: return 32'h4250_5503;
         10'h001: return {29'b0, control};
         10'h002: return {17'b0, 7'(occupancy), 7'b0, clear_done};
         10'h003: return {30'b0, error};
@@ -614,6 +621,7 @@
         10'h006: return counter_value(2, cycle);
         10'h007: return counter_value(3, cycle);
         10'h008: return {31'b0, freeze};
+        10'h009: return {31'b0, early_override};
         default: return 0;
       endcase
     endfunction
@@ -627,6 +635,8 @@
       end else if (address == 10'h008 && data[0] != freeze) begin
         freeze = data[0];
         freeze_writes.push_back('{freeze, first, last, -1});
+      end else if (address == 10'h009) begin
+        early_override = data[0];
       end
     endfunction
 
--- a/tb/bonito_bpu_tb.sv
+++ b/tb/bonito_bpu_tb.sv
@@ -6,7 +6,7 @@
 
   parameter int QUEUE_DEPTH = 38;
 
-  localparam bit [31:0] BLOCK_ID = 32'h4250_5502;
+  localparam bit [31:0] BLOCK_ID = 32'h4250_5503;
 
   logic        clk = 0;
   logic        rst_n = 0;
@@ -657,6 +657,8 @@
       bad = value < window_min[address] || value > window_max[address];
     else if (address == 8)
       bad = value != {31'b0, model.freeze};
+    else if (address == 9)
+      bad = value != {31'b0, model.early_override};
     else
       bad = value != 0;
     if (bad) begin
@@ -665,6 +667,8 @@
                        address, value, window_min[address], window_max[address], window_and[address], window_or[address]));
       else if (address == 8 && !write)
         fail($sformatf("reg_rdata of a read of FREEZE: seen 0x%08h, expected %0d", value, model.freeze));
+      else if (address == 9 && !write)
+        fail($sformatf("reg_rdata of a read of OVERRIDE: seen 0x%08h, expected %0d", value, model.early_override));
       else
         fail($sformatf("reg_rdata of a %s of 0x%03h: seen 0x%08h, expected 0", write ? "write" : "read", address, value));
     end
@@ -712,7 +716,7 @@
         history_bypass[writer_tag[0]][writer_tag[position]][position] = 1;
     end
     entry = model.loop_table[bypass_slot][writer_tag[4:0]];
-    if (entry.valid && entry.tag == writer_tag[31:6] && entry.confidence == 4'd15 && !block.hit[bypass_slot])
+    if (entry.valid && entry.tag == writer_tag[31:6] && model.confident(entry.confidence) && !block.hit[bypass_slot])
       loop_bypass[bypass_slot][writer_tag[position]][position] = 1;
   endfunction
 
@@ -2072,11 +2076,11 @@
     register_write(10'h000, 32'h0);
     register_write(10'h002, 32'hffff_ffff);
     register_write(10'h004, 32'h1234_5678);
-    register_write(10'h009, 32'hffff_ffff);
+    register_write(10'h00a, 32'hffff_ffff);
     register_write(10'h108, 32'hffff_ffff);
     register_write(10'h3ff, 32'hffff_ffff);
     expect_register(10'h008, 0);
-    expect_register(10'h009, 0);
+    expect_register(10'h00a, 0);
     expect_register(10'h108, 0);
     expect_register(10'h3ff, 0);
     expect_register(10'h200, 0);
@@ -2092,7 +2096,7 @@
     expect_register(10'h008, 1);
     register_write(10'h008, 32'h0000_0001);
     expect_register(10'h008, 1);
-    register_write(10'h009, 32'h0000_0000);
+    register_write(10'h00a, 32'h0000_0000);
     register_write(10'h088, 32'h0000_0000);
     expect_register(10'h008, 1);
     register_write(10'h008, 32'hffff_fffe);
@@ -3223,6 +3227,160 @@
       goal(lost_events[k] > 0, $sformatf("%s events while frozen", counter_names[k]));
   endtask
 
+  // OVERRIDE and CTRL of the lookups of the confidence sweep, in turn
+  bit       sweep_override [4] = '{1, 0, 1, 1};
+  bit [2:0] sweep_control [4] = '{3'b111, 3'b111, 3'b101, 3'b110};
+
+  // Upper bits of the data are random, because they must be ignored.
+  task automatic write_override(bit value);
+    bit [31:0] data;
+    data = random.next();
+    data[0] = value;
+    register_write(10'h009, data);
+  endtask
+
+  // every address one bit away from OVERRIDE, CTRL and FREEZE among them
+  task automatic write_neighbours(bit value);
+    for (int b = 0; b < 10; b++)
+      register_write(10'h009 ^ (10'd1 << b), value ? 32'hffff_ffff : 32'hffff_fffe);
+  endtask
+
+  // OVERRIDE's register, then the loop entries of four slots taken through every confidence
+  task automatic test_override();
+    int trips [4] = '{5, 6, 7, 9};
+    bit [42:0] address;
+    bit override_bit;
+    bit [2:0] control;
+    bit [8:0] reached [4][4];
+    int expected_overrides;
+    int decided_slots;
+    int missing;
+    start_bench();
+
+    // reset value and bits
+    expect_register(10'h000, BLOCK_ID);
+    expect_register(10'h009, 1);
+    register_write(10'h009, 32'hffff_fffe);
+    expect_register(10'h009, 0);
+    register_write(10'h009, 32'hffff_ffff);
+    expect_register(10'h009, 1);
+    write_override(1);
+    expect_register(10'h009, 1);
+    write_override(0);
+    expect_register(10'h009, 0);
+    write_override(0);
+    expect_register(10'h009, 0);
+
+    // writes one address bit away
+    write_neighbours(1);
+    expect_register(10'h009, 0);
+    expect_register(10'h008, 1);
+    expect_register(10'h001, 7);
+    write_override(1);
+    write_neighbours(0);
+    expect_register(10'h009, 1);
+    expect_register(10'h008, 0);
+    expect_register(10'h001, 6);
+    register_write(10'h001, 7);
+    for (int b = 1; b < 10; b++)
+      if (b != 3)
+        expect_register(10'h009 ^ (10'd1 << b), 0);
+
+    // reg_rst_n alone keeps the value, rst_n sets it
+    write_override(0);
+    @(negedge reg_clk);
+    reg_rst_n = 0;
+    repeat (3) @(negedge reg_clk);
+    reg_rst_n = 1;
+    expect_register(10'h009, 0);
+    core_reset(8);
+    expect_register(10'h009, 1);
+
+    // A write just before rst_n, with no access between, must not be performed again after it.
+    write_override(0);
+    core_reset(8);
+    expect_register(10'h009, 1);
+    register_write(10'h001, 3'b000);
+    core_reset(8);
+    expect_register(10'h001, 7);
+    wait_clear();
+
+    // Each slot runs a loop that exits taken once in its trip count, and the copies are looked up and retired one at
+    // a time, so that each lookup reads the tables. With the pattern counters cleared, the first exit misses and
+    // allocates the entry, the second sets the trip count, and each later one adds 1 to the confidence.
+    directed_start(3'b111);
+    address = address_for(32'h00c3_5a1d);
+    override_bit = 1;
+    control = 3'b111;
+    expected_overrides = 0;
+    decided_slots = 0;
+    foreach (reached[k, s])
+      reached[k][s] = 0;
+    for (int w = 0; w < 18 * trips[3]; w++) begin
+      bonito_bpu_block block;
+      bit [3:0] taken;
+      bit [3:0] expected_loop;
+      int setting;
+      setting = w % 4;
+      if (sweep_override[setting] != override_bit) begin
+        override_bit = sweep_override[setting];
+        write_override(override_bit);
+      end
+      if (sweep_control[setting] != control) begin
+        control = sweep_control[setting];
+        register_write(10'h001, control);
+      end
+      fetch_block(address, 8'h0f, block);
+      wait_prediction(block);
+      if (seen_at[block.id] != block.accepted + 5)
+        fail($sformatf("override: qid %0d not presented", block.id));
+      expected_loop = 0;
+      for (int k = 0; k < 4; k++) begin
+        int exits;
+        bit hit;
+        bit [3:0] confidence;
+        exits = w / trips[k];
+        hit = exits >= 1;
+        confidence = (exits < 2) ? 0 : (exits > 17) ? 15 : exits - 2;
+        taken[k] = w % trips[k] == trips[k] - 1;
+        if (block.hit[k] != hit || block.confidence[k] != confidence)
+          fail($sformatf("override: slot %0d of copy %0d read hit %0d confidence %0d, expected hit %0d confidence %0d",
+                         k, w, block.hit[k], block.confidence[k], hit, confidence));
+        expected_loop[k] = hit && (override_bit ? confidence >= 8 : confidence == 15) && control[0] && control[1];
+        if (hit && confidence >= 7)
+          reached[k][setting][confidence - 7] = 1;
+        if (seen_loop[block.id][k] !== expected_loop[k])
+          fail($sformatf("override: slot %0d of qid %0d at confidence %0d with OVERRIDE %0d and CTRL %03b: pred_loop %0d, expected %0d",
+                         k, block.id, confidence, override_bit, control, seen_loop[block.id][k], expected_loop[k]));
+        else if (expected_loop[k] && seen_taken[block.id][k] !== taken[k])
+          fail($sformatf("override: slot %0d of qid %0d decided by the loop at confidence %0d: pred_taken %0d, expected %0d",
+                         k, block.id, confidence, seen_taken[block.id][k], taken[k]));
+        if (expected_loop[k])
+          decided_slots++;
+      end
+      if (expected_loop != 0)
+        expected_overrides++;
+      retire_block(block, 4'hf, taken);
+      wait_cycles(4);
+    end
+
+    // OVERRIDES against the sweep's own count
+    wait_idle();
+    register_write(10'h001, 3'b111);
+    write_override(1);
+    expect_register(10'h006, expected_overrides);
+    if (model.overrides != expected_overrides)
+      fail($sformatf("override: the model counts %0d overrides, the sweep %0d", model.overrides, expected_overrides));
+    expect_error(0, "the confidence sweep");
+
+    missing = 0;
+    foreach (reached[k, s])
+      missing += 9 - $countones(reached[k][s]);
+    $display("override: %0d copies, %0d with a slot decided by the loop, %0d slots decided, %0d of 144 slot, setting and confidence cases missing",
+             18 * trips[3], expected_overrides, decided_slots, missing);
+    goal(missing == 0, "confidences 7 to 15 of every slot under each setting of OVERRIDE and CTRL");
+  endtask
+
   // random mixes
   task automatic test_random();
     int phases;
@@ -3347,6 +3505,7 @@
       "tables":         test_tables();
       "random":         test_random();
       "freeze":         test_freeze();
+      "override":       test_override();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
