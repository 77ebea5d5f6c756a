--- a/tb/bonito_bpu_model.sv
+++ b/tb/bonito_bpu_model.sv
@@ -34,6 +34,14 @@
     bit [3:0]  generation;
   endclass
 
+  // a FREEZE write that changed the bit, with the cycle in which it took effect once that is known
+  typedef struct packed {
+    bit     value;
+    longint first;
+    longint last;
+    longint cycle;
+  } freeze_write_t;
+
   // table writes of one retirement that lookups see two cycles later
   class bonito_bpu_training;
     longint      visible;
@@ -67,6 +75,13 @@
     bit        clear_done;
     int        clear_cycles;
     int        occupancy;
+    bit        freeze;
+
+    // Every counter takes the events of a step (lookups, flushes, overrides, trainings) two cycles later, so each
+    // step's totals are kept and the counters are derived from them with the FREEZE writes.
+    bit [3:0][31:0] step_totals [$];
+    bit             step_reset [$];
+    freeze_write_t  freeze_writes [$];
 
     longint cycle;
     bonito_bpu_block    blocks [$];
@@ -127,6 +142,8 @@
       clear_cycles = 0;
       occupancy = 0;
       fetch_ready = 0;
+      freeze = 0;
+      freeze_writes.delete();
       clear_outputs();
     endfunction
 
@@ -215,6 +232,8 @@
 
       if (!rst_n) begin
         reset();
+        step_totals.push_back('0);
+        step_reset.push_back(1);
         cycle++;
         return;
       end
@@ -307,6 +326,18 @@
       end
       fetch_ready = clear_done && occupied <= depth - 3;
 
+      // counter events of this step, the override being that of the prediction presented next
+      begin
+        bit [3:0][31:0] totals;
+        totals = (step_totals.size() > 0) ? step_totals[step_totals.size() - 1] : '0;
+        totals[0] += 32'(accept);
+        totals[1] += 32'(flushed != null);
+        totals[2] += 32'(presented_block != null && presented_block.loop_decided != 0);
+        totals[3] += 32'(retire_legal);
+        step_totals.push_back(totals);
+        step_reset.push_back(0);
+      end
+
       cycle++;
 
       // drop blocks that no rule reads any more
@@ -537,25 +568,66 @@
       end
     endfunction
 
+    // events that counter k took before cycle d, whatever FREEZE said
+    function bit [31:0] taken_before(int k, longint d);
+      longint last;
+      last = step_reset.size() - 1;
+      if (d - 1 > last)
+        d = last + 1;
+      if (d < 3 || step_reset[d - 1])
+        return 0;
+      return step_totals[d - 3][k];
+    endfunction
+
+    // Counter k in cycle d, less what it took while frozen. A write whose cycle is not known yet is taken at its
+    // window's start.
+    function bit [31:0] counter_value(int k, longint d);
+      bit [31:0] value;
+      longint start;
+      value = taken_before(k, d);
+      start = -1;
+      foreach (freeze_writes[i]) begin
+        longint at;
+        at = (freeze_writes[i].cycle < 0) ? freeze_writes[i].first : freeze_writes[i].cycle;
+        if (at > d)
+          at = d;
+        if (freeze_writes[i].value) begin
+          start = at;
+        end else if (start >= 0) begin
+          value -= taken_before(k, at) - taken_before(k, start);
+          start = -1;
+        end
+      end
+      if (start >= 0)
+        value -= taken_before(k, d) - taken_before(k, start);
+      return value;
+    endfunction
+
     function bit [31:0] read_register(bit [9:0] address);
       case (address)
-        10'h000: return 32'h4250_5501;
+        10'h000: return 32'h4250_5502;
         10'h001: return {29'b0, control};
         10'h002: return {17'b0, 7'(occupancy), 7'b0, clear_done};
         10'h003: return {30'b0, error};
-        10'h004: return lookups;
-        10'h005: return flushes;
-        10'h006: return overrides;
-        10'h007: return trainings;
+        10'h004: return counter_value(0, cycle);
+        10'h005: return counter_value(1, cycle);
+        10'h006: return counter_value(2, cycle);
+        10'h007: return counter_value(3, cycle);
+        10'h008: return {31'b0, freeze};
         default: return 0;
       endcase
     endfunction
 
-    function void write_register(bit [9:0] address, bit [31:0] data);
-      if (address == 10'h001)
+    // first and last are the cycles of the access's window, in which a FREEZE write takes effect
+    function void write_register(bit [9:0] address, bit [31:0] data, longint first = -1, longint last = -1);
+      if (address == 10'h001) begin
         control = data[2:0];
-      else if (address == 10'h003)
+      end else if (address == 10'h003) begin
         error = error & ~data[1:0];
+      end else if (address == 10'h008 && data[0] != freeze) begin
+        freeze = data[0];
+        freeze_writes.push_back('{freeze, first, last, -1});
+      end
     endfunction
 
     // blocks from the retire pointer to the youngest presented before this cycle
--- a/tb/bonito_bpu_tb.sv
+++ b/tb/bonito_bpu_tb.sv
@@ -6,7 +6,7 @@
 
   parameter int QUEUE_DEPTH = 38;
 
-  localparam bit [31:0] BLOCK_ID = 32'h4250_5501;
+  localparam bit [31:0] BLOCK_ID = 32'h4250_5502;
 
   logic        clk = 0;
   logic        rst_n = 0;
@@ -655,12 +655,16 @@
             {17'b0, value[14:8], 8'b0} < window_min[2] || {17'b0, value[14:8], 8'b0} > window_max[2];
     else if (address >= 4 && address <= 7)
       bad = value < window_min[address] || value > window_max[address];
+    else if (address == 8)
+      bad = value != {31'b0, model.freeze};
     else
       bad = value != 0;
     if (bad) begin
       if (address <= 7 && !write)
         fail($sformatf("reg_rdata of a read of 0x%03h: seen 0x%08h, expected within 0x%08h to 0x%08h (bits %08h to %08h)",
                        address, value, window_min[address], window_max[address], window_and[address], window_or[address]));
+      else if (address == 8 && !write)
+        fail($sformatf("reg_rdata of a read of FREEZE: seen 0x%08h, expected %0d", value, model.freeze));
       else
         fail($sformatf("reg_rdata of a %s of 0x%03h: seen 0x%08h, expected 0", write ? "write" : "read", address, value));
     end
@@ -956,6 +960,17 @@
     if (bench_running)
       cycle_step();
 
+  // clk cycle now, in the model's numbering, and the cycle in which reg_ack last rose
+  longint    current_cycle = 0;
+  longint    ack_rise_cycle = 0;
+
+  always @(posedge clk)
+    if (bench_running)
+      current_cycle = model.cycle;
+
+  always @(posedge reg_ack)
+    ack_rise_cycle = current_cycle;
+
   // register port monitor
   bit        reg_checking = 0;
   bit        req_sampled = 0;
@@ -1010,6 +1025,8 @@
   bit        command_release = 0;
   bit        command_unchecked = 0;
   bit [31:0] command_value = 0;
+  longint    command_first = 0;
+  longint    command_last = 0;
 
   initial forever begin
     int waited;
@@ -1028,6 +1045,7 @@
     reg_addr = command_address;
     reg_wdata = command_data;
     reg_req = 1;
+    command_first = current_cycle;
     open_window();
     waited = 0;
     do begin
@@ -1041,11 +1059,12 @@
       fail($sformatf("no reg_ack for a %s of 0x%03h", command_write ? "write" : "read", command_address));
     end else begin
       command_value = reg_rdata;
+      command_last = ack_rise_cycle;
       window_open = 0;
       if (!command_unchecked)
         check_read(command_write, command_address, command_value);
       if (command_write)
-        model.write_register(command_address, command_data);
+        model.write_register(command_address, command_data, command_first, command_last);
     end
     window_open = 0;
     reg_req = 0;
@@ -2053,9 +2072,12 @@
     register_write(10'h000, 32'h0);
     register_write(10'h002, 32'hffff_ffff);
     register_write(10'h004, 32'h1234_5678);
-    register_write(10'h008, 32'hffff_ffff);
+    register_write(10'h009, 32'hffff_ffff);
+    register_write(10'h108, 32'hffff_ffff);
     register_write(10'h3ff, 32'hffff_ffff);
     expect_register(10'h008, 0);
+    expect_register(10'h009, 0);
+    expect_register(10'h108, 0);
     expect_register(10'h3ff, 0);
     expect_register(10'h200, 0);
     expect_register(10'h000, BLOCK_ID);
@@ -2065,6 +2087,19 @@
     register_write(10'h001, 32'h7);
     expect_register(10'h001, 7);
 
+    // FREEZE
+    register_write(10'h008, 32'hffff_ffff);
+    expect_register(10'h008, 1);
+    register_write(10'h008, 32'h0000_0001);
+    expect_register(10'h008, 1);
+    register_write(10'h009, 32'h0000_0000);
+    register_write(10'h088, 32'h0000_0000);
+    expect_register(10'h008, 1);
+    register_write(10'h008, 32'hffff_fffe);
+    expect_register(10'h008, 0);
+    register_write(10'h008, 32'h0000_0000);
+    expect_register(10'h008, 0);
+
     always_taken = add_block(32'h0055_aa01, 8'h03);
     always_taken.set(1, NEVER);
     always_taken.set(0, ALWAYS);
@@ -2842,6 +2877,352 @@
     expect_error(0, "stale generations");
   endtask
 
+  // counter reads kept until the FREEZE writes before them are placed
+  typedef struct {
+    int        counter;
+    longint    first;
+    longint    last;
+    bit [31:0] value;
+  } counter_read_t;
+
+  counter_read_t counter_reads [$];
+  int            freeze_placements = 0;
+  bit            freeze_lost = 0;
+  int            contested_windows = 0;
+  bit [31:0]     lost_events [4] = '{0, 0, 0, 0};
+  string         counter_names [4] = '{"LOOKUPS", "FLUSHES", "OVERRIDES", "TRAININGS"};
+
+  task automatic read_counters(output bit [31:0] values [4]);
+    for (int k = 0; k < 4; k++) begin
+      register_access(0, 10'h004 + k, 0, values[k], 0, 1);
+      counter_reads.push_back('{k, command_first, command_last, values[k]});
+    end
+  endtask
+
+  // Upper bits of the data are random, because they must be ignored.
+  task automatic write_freeze(bit value);
+    bit [31:0] data;
+    data = random.next();
+    data[0] = value;
+    register_write(10'h008, data);
+  endtask
+
+  // the kept reads that the first placed open writes reach, and no later one
+  function automatic bit reads_explained(int open [$], int placed);
+    foreach (counter_reads[i]) begin
+      bit found;
+      int reached;
+      reached = 0;
+      foreach (open[j])
+        if (model.freeze_writes[open[j]].first <= counter_reads[i].last)
+          reached++;
+      if (reached != placed)
+        continue;
+      found = 0;
+      for (longint d = counter_reads[i].first; d <= counter_reads[i].last && !found; d++)
+        found = model.counter_value(counter_reads[i].counter, d) == counter_reads[i].value;
+      if (!found)
+        return 0;
+    end
+    return 1;
+  endfunction
+
+  // Every open FREEZE write is given one cycle inside its window, the same for all four counters, and together these
+  // cycles must explain every counter read kept. The search places the writes in order and goes back when a read
+  // that the placed ones decide is not explained. The first set found is kept when the reads pin the counts (final),
+  // otherwise the writes stay open for later reads.
+  function automatic void place_freeze(string context_text, bit final_placement);
+    int open [$];
+    int level;
+    bit found;
+    // After a miss the model no longer knows the counts, so later reads are not placed.
+    if (freeze_lost) begin
+      counter_reads.delete();
+      return;
+    end
+    foreach (model.freeze_writes[i])
+      if (model.freeze_writes[i].cycle < 0)
+        open.push_back(i);
+    found = reads_explained(open, 0);
+    if (found && open.size() > 0) begin
+      found = 0;
+      level = 0;
+      model.freeze_writes[open[0]].cycle = model.freeze_writes[open[0]].first - 1;
+      while (level >= 0 && !found) begin
+        int i;
+        i = open[level];
+        if (model.freeze_writes[i].cycle < model.freeze_writes[i].last) begin
+          model.freeze_writes[i].cycle++;
+          if (reads_explained(open, level + 1)) begin
+            if (level + 1 == open.size()) begin
+              found = 1;
+            end else begin
+              level++;
+              model.freeze_writes[open[level]].cycle = model.freeze_writes[open[level]].first - 1;
+            end
+          end
+        end else begin
+          model.freeze_writes[i].cycle = -1;
+          level--;
+        end
+      end
+    end
+
+    if (found) begin
+      if (final_placement) begin
+        foreach (open[j]) begin
+          freeze_write_t write;
+          int changed;
+          write = model.freeze_writes[open[j]];
+          changed = 0;
+          for (int k = 0; k < 4; k++)
+            if (model.taken_before(k, write.last + 1) != model.taken_before(k, write.first))
+              changed++;
+          if (changed >= 2)
+            contested_windows++;
+          freeze_placements++;
+          if (debug) begin
+            bit [3:0] taking;
+            for (int k = 0; k < 4; k++)
+              taking[k] = model.taken_before(k, write.cycle + 1) != model.taken_before(k, write.cycle);
+            $display("debug %0d FREEZE %0d placed in cycle %0d of %0d to %0d, %0d counters changing in the window, %04b in that cycle",
+                     model.cycle, write.value, write.cycle, write.first, write.last, changed, taking);
+          end
+        end
+        counter_reads.delete();
+      end else begin
+        foreach (open[j])
+          model.freeze_writes[open[j]].cycle = -1;
+      end
+      return;
+    end
+
+    fail($sformatf("counters read %s: no one cycle inside each FREEZE write's window explains all of them", context_text));
+    freeze_lost = 1;
+    foreach (open[j])
+      $display("  FREEZE write of %0d, window cycles %0d to %0d", model.freeze_writes[open[j]].value,
+               model.freeze_writes[open[j]].first, model.freeze_writes[open[j]].last);
+    foreach (counter_reads[i])
+      $display("  %s read 0x%08h in cycles %0d to %0d, model 0x%08h to 0x%08h with each write at its window's start",
+               counter_names[counter_reads[i].counter], counter_reads[i].value, counter_reads[i].first, counter_reads[i].last,
+               model.counter_value(counter_reads[i].counter, counter_reads[i].first),
+               model.counter_value(counter_reads[i].counter, counter_reads[i].last));
+    counter_reads.delete();
+  endfunction
+
+  // events that the counters have lost to FREEZE since the last reset
+  function automatic void add_lost_events();
+    for (int k = 0; k < 4; k++)
+      lost_events[k] += model.taken_before(k, model.cycle) - model.counter_value(k, model.cycle);
+  endfunction
+
+  task automatic freeze_and_read(string context_text, output bit [31:0] frozen [4]);
+    read_counters(frozen);
+    place_freeze(context_text, 1);
+  endtask
+
+  task automatic expect_frozen(bit [31:0] frozen [4], string context_text);
+    bit [31:0] values [4];
+    read_counters(values);
+    for (int k = 0; k < 4; k++)
+      if (values[k] !== frozen[k])
+        fail($sformatf("%s read 0x%08h %s, frozen at 0x%08h", counter_names[k], values[k], context_text, frozen[k]));
+    place_freeze(context_text, 1);
+  endtask
+
+  task automatic core_reset(int length);
+    rst_n_next = 0;
+    wait_cycles(1);
+    bu_enabled = 0;
+    wait_cycles(length - 1);
+    rst_n_next = 1;
+    wait_cycles(1);
+    bu_enabled = 1;
+  endtask
+
+  // The oldest block in range is flushed in every cycle without a correction, and retirement waits, so that
+  // FLUSHES and LOOKUPS change in nearly every cycle.
+  task automatic flush_storm(int cycles);
+    bu_retire_percent = 0;
+    repeat (cycles) begin
+      bonito_bpu_block oldest;
+      oldest = model.oldest_in_range();
+      if (oldest != null)
+        flush_now(oldest.id, 0, 0, 0, oldest.active);
+      wait_cycles(1);
+    end
+    bu_retire_percent = 100;
+  endtask
+
+  // freeze, read and unfreeze with every port busy
+  task automatic test_freeze();
+    bonito_bpu_program_block block;
+    bonito_bpu_program_block mixed [$];
+    bonito_bpu_program_block steady [$];
+    bit [31:0] frozen [4];
+    bit [31:0] values [4];
+    start_bench();
+
+    // Loop-decided blocks alone give a lookup, an override and a training in nearly every cycle, so that a counter
+    // frozen a cycle late shows. The mix adds mispredictions for flushes.
+    block = add_block(32'h1357_9b2c, 8'h01);
+    block.set(0, ALWAYS);
+    steady.push_back(block);
+    block = add_block(32'h0f0f_3c21, 8'h03);
+    block.set(1, ALWAYS);
+    steady.push_back(block);
+    block = add_block(32'h7700_0a42, 8'h0F);
+    block.set(2, RANDOM, 30);
+    block.set(0, ALWAYS);
+    block = add_block(32'h0bad_c0de, 8'h11);
+    block.set(0, LOOP, 6);
+    mixed = working_set;
+    fetch_mode = 1;
+    bu_enabled = 1;
+    bu_redirect_percent = 3;
+    repeat_percent = 40;
+    wait_cycles(500);
+
+    for (int round = 0; round < 8; round++) begin
+      working_set = (round % 4 == 1) ? steady : mixed;
+      recent.delete();
+      held = null;
+      bu_redirect_percent = (round % 4 == 1) ? 0 : 3;
+
+      // freeze as a burst of requests starts, in steady traffic, in a run of flushes, or in sparse traffic
+      case (round % 4)
+        0: begin
+          fetch_mode = 0;
+          wait_cycles(10 + random.below(10));
+          fork
+            write_freeze(1);
+            begin
+              wait_cycles(2 + random.below(14));
+              fetch_mode = 1;
+            end
+          join
+        end
+        1: begin
+          fetch_mode = 1;
+          wait_cycles(20);
+          write_freeze(1);
+        end
+        2: begin
+          fetch_mode = 1;
+          fork
+            write_freeze(1);
+            flush_storm(30);
+          join
+        end
+        default: begin
+          fetch_mode = 2;
+          fetch_percent = 50;
+          write_freeze(1);
+        end
+      endcase
+
+      // back-to-back writes before any read
+      if (round == 4) begin
+        write_freeze(0);
+        write_freeze(1);
+      end
+      freeze_and_read($sformatf("after the freeze of round %0d", round), frozen);
+
+      // reads during the freeze, with other registers between
+      wait_cycles(random.below(30));
+      expect_register(10'h008, 1);
+      expect_register(10'h108, 0);
+      expect_register(10'h000, BLOCK_ID);
+      if (round == 2 || round == 5)
+        write_freeze(1);
+      expect_frozen(frozen, $sformatf("during the freeze of round %0d", round));
+
+      // unfreeze as a burst ends, or in traffic
+      if (round % 4 == 0) begin
+        fork
+          write_freeze(0);
+          begin
+            wait_cycles(2 + random.below(14));
+            fetch_mode = 0;
+          end
+        join
+        fetch_mode = 1;
+      end else if (round % 4 == 2) begin
+        fork
+          write_freeze(0);
+          flush_storm(30);
+        join
+      end else begin
+        write_freeze(0);
+      end
+      expect_register(10'h008, 0);
+      read_counters(values);
+      place_freeze($sformatf("after the unfreeze of round %0d", round), 0);
+      if (round == 3 || round == 6)
+        write_freeze(0);
+      wait_cycles(random.below(60));
+      read_counters(values);
+      place_freeze($sformatf("after the unfreeze of round %0d", round), 0);
+
+      // Idle counts place the unfreeze on its own. Otherwise the next freeze's reads place both writes, and a counter
+      // whose freeze and unfreeze both come a cycle late can lose as many events as the others.
+      if (round % 4 != 2) begin
+        fetch_mode = 0;
+        wait_idle();
+        read_counters(values);
+        place_freeze($sformatf("when idle after round %0d", round), 1);
+      end
+    end
+
+    // rst_n while frozen clears FREEZE
+    fetch_mode = 1;
+    write_freeze(1);
+    freeze_and_read("before rst_n", frozen);
+    add_lost_events();
+    core_reset(8);
+    expect_register(10'h008, 0);
+    wait_clear();
+    wait_cycles(150);
+    read_counters(values);
+    place_freeze("after rst_n", 0);
+
+    // a write raised during rst_n is performed after it, so the counters stay at zero
+    rst_n_next = 0;
+    wait_cycles(1);
+    bu_enabled = 0;
+    fork
+      write_freeze(1);
+      begin
+        wait_cycles(12);
+        rst_n_next = 1;
+        wait_cycles(1);
+        bu_enabled = 1;
+      end
+    join
+    wait_clear();
+    wait_cycles(150);
+    freeze_and_read("frozen from rst_n", frozen);
+    if ((frozen[0] | frozen[1] | frozen[2] | frozen[3]) != 0)
+      fail($sformatf("counters frozen by a write during rst_n read %0d %0d %0d %0d, expected zero",
+                     frozen[0], frozen[1], frozen[2], frozen[3]));
+    write_freeze(0);
+    wait_cycles(100);
+
+    // idle, so that the last unfreeze is pinned
+    fetch_mode = 0;
+    wait_idle();
+    read_counters(values);
+    place_freeze("when idle", 1);
+    add_lost_events();
+    expect_register(10'h008, 0);
+    expect_error(0, "freezes");
+
+    $display("freeze: %0d FREEZE writes placed, %0d windows with two counters or more changing, events lost %0d %0d %0d %0d",
+             freeze_placements, contested_windows, lost_events[0], lost_events[1], lost_events[2], lost_events[3]);
+    for (int k = 0; k < 4; k++)
+      goal(lost_events[k] > 0, $sformatf("%s events while frozen", counter_names[k]));
+  endtask
+
   // random mixes
   task automatic test_random();
     int phases;
@@ -2952,13 +3333,8 @@
     finish_bench();
   end
 
-  initial begin
-    void'($value$plusargs("seed=%d", seed));
-    void'($value$plusargs("test=%s", test_name));
-    model = new(QUEUE_DEPTH);
-    random = new(seed);
-    held = null;
-    case (test_name)
+  task automatic run_test(string name);
+    case (name)
       "workload":       test_workload();
       "flush_phases":   test_flush_phases();
       "loop_learn":     test_loop_learn();
@@ -2970,8 +3346,25 @@
       "registers":      test_registers();
       "tables":         test_tables();
       "random":         test_random();
-      default: fail($sformatf("unknown test %s", test_name));
+      "freeze":         test_freeze();
+      default: fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  // The sign-off allows twelve runs, so a run may go on with a second test
+  // (+then=NAME), which starts again from both resets.
+  initial begin
+    string then_name;
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("test=%s", test_name));
+    model = new(QUEUE_DEPTH);
+    random = new(seed);
+    held = null;
+    run_test(test_name);
+    if ($value$plusargs("then=%s", then_name)) begin
+      wait_idle();
+      run_test(then_name);
+    end
     wait_cycles(10);
     finish_bench();
   end
