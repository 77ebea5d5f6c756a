`timescale 1ns/1ps

module bonito_bpu_tb;
  import bonito_bpu_model_pkg::*;
  import bonito_bpu_program_pkg::*;

  parameter int QUEUE_DEPTH = 38;

  localparam bit [31:0] BLOCK_ID = 32'h4250_5501;

  logic        clk = 0;
  logic        rst_n = 0;
  logic        fetch_valid = 0;
  logic [42:0] fetch_addr = 0;
  logic [7:0]  fetch_mask = 0;
  wire         fetch_ready;
  wire         pred_valid;
  wire  [5:0]  pred_qid;
  wire  [3:0]  pred_taken;
  wire  [3:0]  pred_slots;
  wire  [3:0]  pred_loop;
  logic        retire_valid = 0;
  logic [5:0]  retire_qid = 0;
  logic [3:0]  retire_slots = 0;
  logic [3:0]  retire_taken = 0;
  logic        flush_valid = 0;
  logic [5:0]  flush_qid = 0;
  logic [1:0]  flush_slot = 0;
  logic        flush_taken = 0;
  logic        flush_correct = 0;
  logic [3:0]  flush_slots = 0;
  logic        reg_clk = 0;
  logic        reg_rst_n = 0;
  logic        reg_req = 0;
  logic        reg_write = 0;
  logic [9:0]  reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        scan_en = 0;
  logic [7:0]  scan_in = 0;
  wire  [7:0]  scan_out;

  bonito_bpu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .fetch_valid  (fetch_valid),
    .fetch_addr   (fetch_addr),
    .fetch_mask   (fetch_mask),
    .fetch_ready  (fetch_ready),
    .pred_valid   (pred_valid),
    .pred_qid     (pred_qid),
    .pred_taken   (pred_taken),
    .pred_slots   (pred_slots),
    .pred_loop    (pred_loop),
    .retire_valid (retire_valid),
    .retire_qid   (retire_qid),
    .retire_slots (retire_slots),
    .retire_taken (retire_taken),
    .flush_valid  (flush_valid),
    .flush_qid    (flush_qid),
    .flush_slot   (flush_slot),
    .flush_taken  (flush_taken),
    .flush_correct(flush_correct),
    .flush_slots  (flush_slots),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run options
  string test_name = "workload";
  int    seed = 1;
  bit    debug = 0;
  real   period_ns = 1.0667;

  bonito_bpu_model  model;
  bonito_bpu_random random;

  // clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    debug = $test$plusargs("debug");
    #(period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // result bookkeeping
  int errors = 0;
  int goal_misses = 0;
  int loop_exit_predictions = 0;
  bit checking = 0;
  bit bench_running = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("MISMATCH cycle %0d: %s", model.cycle, message);
    if (errors == 20)
      $display("further mismatches are counted, not printed");
  endfunction

  function automatic void goal(bit reached, string message);
    if (!reached) begin
      goal_misses++;
      $display("GOAL MISSED: %s", message);
    end
  endfunction

  task automatic finish_bench();
    $display("%s: %0d lookups, %0d trainings, %0d flushes, %0d overrides, %0d replacements, %0d aged, %0d exits, %0d stale, %0d loop exits predicted",
             test_name, model.lookups, model.trainings, model.flushes, model.overrides, model.replacements, model.age_writes,
             model.loop_exits, model.stale_hits, loop_exit_predictions);
    if (errors == 0 && goal_misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches, %0d goals missed", errors, goal_misses);
    end
    $finish;
  endtask

  // stimulus controls, set by the tests at a rising edge of clk
  bit        rst_n_next = 0;
  int        fetch_mode = 0;
  int        fetch_percent = 100;
  bit        fetch_pause = 0;
  bit        directed_fetch = 0;
  bit [42:0] directed_address = 0;
  bit [7:0]  directed_mask = 0;
  int        repeat_percent = 30;
  int        near_percent = 30;
  int        recent_percent = 25;
  bit        ordered = 0;
  int        order_position = 0;
  int        fetch_gap = 1;
  longint    last_accept_cycle = -100;
  bit        refetch = 0;
  int        held_position = 0;
  int        fetched_position [64];

  // a reader presented two cycles after a retirement of the writer that writes its loop entry
  bonito_bpu_program_block bypass_writer;
  bonito_bpu_program_block bypass_reader;
  int        bypass_slot = 0;
  bit [7:0]  writer_exited = 0;
  bit [9:0]  writer_history = 0;

  bit        bu_enabled = 0;
  int        bu_retire_percent = 100;
  int        bu_retire_lag = 1;
  int        bu_flush_wait = 0;
  int        bu_same_cycle_percent = 50;
  int        bu_retire_gap = 1;
  bit        bu_flush_enabled = 1;
  int        bu_illegal_percent = 0;
  int        bu_redirect_percent = 0;
  int        bu_near_target_percent = 25;
  int        bu_arbitrary_percent = 0;

  bit        directed_retire = 0;
  bit [5:0]  directed_retire_qid = 0;
  bit [3:0]  directed_retire_slots = 0;
  bit [3:0]  directed_retire_taken = 0;
  bit        directed_flush = 0;
  bit [5:0]  directed_flush_qid = 0;
  bit [1:0]  directed_flush_slot = 0;
  bit        directed_flush_taken = 0;
  bit        directed_flush_correct = 0;
  bit [3:0]  directed_flush_slots = 0;

  // simulated program and fetch unit
  bonito_bpu_program_block working_set [$];
  bonito_bpu_program_block program_by_address [bit [42:0]];
  bonito_bpu_program_block recent [$];
  bonito_bpu_program_block held;

  function automatic bit [42:0] address_for(bit [31:0] tag, bit [10:0] high = 0);
    return {high, tag ^ {21'b0, high}};
  endfunction

  function automatic bonito_bpu_program_block add_block(bit [31:0] tag, bit [7:0] mask, bit [10:0] high = 0);
    bonito_bpu_program_block block;
    bit [42:0] address;
    // a function call handed straight to new() arrives as zero in Verilator 5.046
    address = address_for(tag, high);
    block = new(address, mask);
    working_set.push_back(block);
    program_by_address[block.address] = block;
    return block;
  endfunction

  function automatic bonito_bpu_program_block program_of(bit [42:0] address, bit [7:0] mask);
    bonito_bpu_program_block block;
    if (!program_by_address.exists(address)) begin
      block = new(address, mask);
      for (int k = 0; k < 4; k++)
        block.set(k, RANDOM, 50);
      program_by_address[address] = block;
    end
    return program_by_address[address];
  endfunction

  function automatic bonito_bpu_program_block next_block();
    bonito_bpu_program_block block;
    int draw;
    draw = random.below(100);
    if (ordered) begin
      block = working_set[order_position % working_set.size()];
      held_position = order_position;
      order_position++;
    end else if (recent.size() > 0 && draw < repeat_percent)
      block = recent[recent.size() - 1];
    else if (recent.size() > 2 && draw < repeat_percent + near_percent)
      block = recent[recent.size() - 2 - random.below(2)];
    else if (recent.size() > 0 && draw < repeat_percent + near_percent + recent_percent)
      block = recent[random.below(recent.size())];
    else
      block = working_set[random.below(working_set.size())];
    recent.push_back(block);
    if (recent.size() > 12)
      void'(recent.pop_front());
    return block;
  endfunction

  // A followed program requests each block in the cycle in which the prediction of the block before it is shown,
  // and after a flush the block that the resolved direction leads to.
  bit        follow = 0;
  bit        follow_due = 0;
  bonito_bpu_program_block follow_next;
  bonito_bpu_block         follow_last;

  function automatic bonito_bpu_program_block successor(bonito_bpu_block block, bit [3:0] direction);
    bonito_bpu_program_block source;
    source = program_of(block.address, block.mask);
    return ((direction & block.active) != 0) ? source.taken_target : source.fall_through;
  endfunction

  // the rest of a block after a redirect inside it, requested until it is taken
  bit        resume_pending = 0;
  bit [42:0] resume_address = 0;
  bit [7:0]  resume_mask = 0;
  bit        resume_presented = 0;
  int        resumed = 0;

  function automatic void choose_fetch();
    bit present;
    resume_presented = 0;
    if (directed_fetch) begin
      fetch_valid = 1;
      fetch_addr = directed_address;
      fetch_mask = directed_mask;
      directed_fetch = 0;
      return;
    end
    if (follow) begin
      fetch_valid = follow_due && rst_n;
      fetch_addr = fetch_valid ? follow_next.address : 0;
      fetch_mask = fetch_valid ? follow_next.mask : 0;
      return;
    end
    if (resume_pending && rst_n) begin
      fetch_valid = 1;
      fetch_addr = resume_address;
      fetch_mask = resume_mask;
      resume_presented = 1;
      return;
    end
    if (bypass_reader != null && rst_n && model.fetch_ready && writer_exited[1]) begin
      fetch_valid = 1;
      fetch_addr = bypass_reader.address;
      fetch_mask = bypass_reader.mask;
      return;
    end
    present = (fetch_mode == 1) || (fetch_mode == 2 && random.chance(fetch_percent));
    if (model.cycle - last_accept_cycle < fetch_gap)
      present = 0;
    if (fetch_pause || !present || working_set.size() == 0) begin
      fetch_pause = 0;
      fetch_valid = 0;
      fetch_addr = 0;
      fetch_mask = 0;
      return;
    end
    if (held == null)
      held = next_block();
    fetch_valid = 1;
    fetch_addr = held.address;
    fetch_mask = held.mask;
  endfunction

  // branch unit
  class branch_record;
    bonito_bpu_block block;
    bit              resolved;
    bit [3:0]        executed;
    bit [3:0]        taken;
    int              wrong_slot;
    bit              redirect;
    bit              correct;
    bit [1:0]        slot;
    bit              direction;
    bit [3:0]        keep;
    bit              refetch;
    bit [7:0]        refetch_mask;
    bit              flushed;
    longint          flushed_at;
    int              flush_wait;
  endclass

  branch_record branch_records [$];
  branch_record refetching;

  function automatic void drop_records();
    for (int i = branch_records.size() - 1; i >= 0; i--)
      if (branch_records[i].block.squashed >= 0 || branch_records[i].block.retired >= 0)
        branch_records.delete(i);
  endfunction

  // bit position of slot k, counted downwards from bit 7
  function automatic int slot_position(bit [7:0] mask, int slot);
    int found;
    found = 0;
    for (int i = 7; i >= 0; i--)
      if (mask[i]) begin
        if (found == slot)
          return i;
        found++;
      end
    return -1;
  endfunction

  // the marked branches at and after a bit position
  function automatic bit [7:0] mask_from(bit [7:0] mask, int position);
    return (position > 7) ? 8'h00 : mask & ~8'((9'd1 << position) - 9'd1);
  endfunction

  // Slots resolve in program order, from the highest active slot down. With flushes on, the first wrong direction
  // ends the block, and the rest is either requested again or left behind a taken branch.
  function automatic void resolve(branch_record record);
    bonito_bpu_program_block source;
    bonito_bpu_block block;
    block = record.block;
    source = program_of(block.address, block.mask);
    record.resolved = 1;
    record.executed = 0;
    record.taken = 0;
    record.wrong_slot = -1;
    record.redirect = 0;
    record.correct = 0;
    record.slot = 0;
    record.direction = 0;
    record.keep = block.slots;
    record.refetch = 0;
    record.refetch_mask = 0;
    for (int k = 3; k >= 0; k--) begin
      bit outcome;
      if (!block.slots[k])
        continue;

      // exception or unpredicted jump ahead of slot k
      if (bu_flush_enabled && random.chance(bu_redirect_percent)) begin
        record.redirect = 1;
        record.keep = block.slots & ~4'((5'd2 << k) - 5'd1);
        return;
      end

      outcome = source.outcome(k, random, block.presented[k]);
      record.executed[k] = 1;
      record.taken[k] = outcome;
      if (record.wrong_slot < 0 && outcome != block.presented[k]) begin
        record.wrong_slot = k;
        if (bu_flush_enabled) begin
          int position;
          record.redirect = 1;
          record.correct = 1;
          record.slot = k;
          record.direction = outcome;
          position = slot_position(block.mask, k);
          if (!outcome) begin
            // fetch goes on after slot k
            record.keep = block.slots & ~4'((5'd1 << k) - 5'd1);
            record.refetch = 1;
            record.refetch_mask = mask_from(block.mask, position + 1);
          end else if (k > 0 && random.chance(bu_near_target_percent)) begin
            int first;
            // target inside the block: the skipped slots stay, the slots from the target on are requested again
            first = random.below(k);
            record.keep = block.slots & ~4'((5'd1 << first) - 5'd1);
            record.refetch = 1;
            record.refetch_mask = mask_from(block.mask, slot_position(block.mask, first));
          end
          return;
        end
      end
      if (outcome)
        break;
    end

    // wrong target of a jump after the last slot
    if (bu_flush_enabled && random.chance(bu_redirect_percent))
      record.redirect = 1;
  endfunction

  function automatic void branch_unit();
    longint cycle;
    branch_record flushing;
    branch_record oldest;
    bit wrong;

    cycle = model.cycle;
    drop_records();

    // resolve in order up to a flush
    foreach (branch_records[i]) begin
      branch_record record;
      record = branch_records[i];
      if (record.block.accepted + 5 > cycle - 1)
        break;
      if (!record.resolved)
        resolve(record);
      if (record.redirect && !record.flushed)
        break;
    end

    flushing = null;
    if (bu_flush_enabled) begin
      foreach (branch_records[i]) begin
        branch_record record;
        record = branch_records[i];
        if (!record.resolved)
          break;
        if (record.redirect && !record.flushed) begin
          if (record.block.accepted + 7 + record.flush_wait <= cycle)
            flushing = record;
          break;
        end
      end
    end
    refetching = flushing;
    if (flushing != null) begin
      flush_valid = 1;
      flush_qid = flushing.block.id;
      flush_slot = flushing.slot;
      flush_taken = flushing.direction;
      flush_correct = flushing.correct;
      flush_slots = flushing.keep;
      // every input is defined, so random runs also give values that no branch unit would
      if (random.chance(bu_arbitrary_percent)) begin
        flush_slots = random.next();
        flush_correct = random.chance(50);
        flush_slot = random.below(4);
        flush_taken = random.chance(50);
      end
      flushing.flushed = 1;
      flushing.flushed_at = cycle;
      if (debug)
        $display("debug %0d flush qid %0d slot %0d taken %0d correct %0d slots %04b presented %04b loop %04b executed %04b outcomes %04b history %03h iteration %0d hit %0d trip %0d confidence %0d",
                 cycle, flushing.block.id, flush_slot, flush_taken, flush_correct, flush_slots, flushing.block.presented, flushing.block.loop_decided,
                 flushing.executed, flushing.taken, flushing.block.history[flush_slot], flushing.block.iteration[flush_slot],
                 flushing.block.hit[flush_slot], flushing.block.trip[flush_slot], flushing.block.confidence[flush_slot]);
    end

    if (branch_records.size() == 0)
      return;
    oldest = branch_records[0];
    if (!oldest.resolved || oldest.block.accepted + 5 + bu_retire_lag > cycle)
      return;
    wrong = oldest.redirect;
    if (wrong && !oldest.flushed)
      return;
    if (wrong && oldest == flushing && !random.chance(bu_same_cycle_percent))
      return;
    if (wrong && oldest != flushing && oldest.flushed_at + bu_retire_gap > cycle)
      return;
    if (!random.chance(bu_retire_percent))
      return;
    retire_valid = 1;
    retire_qid = oldest.block.id;
    retire_slots = oldest.executed;
    retire_taken = oldest.taken;
    // bits of slots that are not active are ignored
    if (random.chance(bu_arbitrary_percent)) begin
      retire_slots |= ~oldest.block.active & 4'(random.next());
      retire_taken |= ~oldest.block.active & 4'(random.next());
    end
    for (int k = 0; k < 4; k++)
      if (oldest.block.loop_decided[k] && oldest.block.trip[k] > 1 && oldest.executed[k] &&
          oldest.block.presented[k] == oldest.block.exit_direction[k] && oldest.taken[k] == oldest.block.presented[k])
        loop_exit_predictions++;
  endfunction

  // illegal requests
  function automatic void illegal_request();
    bonito_bpu_block oldest;
    if (!random.chance(bu_illegal_percent))
      return;
    oldest = model.oldest_in_range();
    if (random.chance(50)) begin
      retire_valid = 1;
      retire_qid = (oldest == null) ? random.below(QUEUE_DEPTH) : (oldest.id + 1 + random.below(QUEUE_DEPTH - 1)) % QUEUE_DEPTH;
      retire_slots = random.next();
      retire_taken = random.next();
    end else if (!flush_valid) begin
      bit [5:0] qid;
      bit in_range;
      qid = random.below(64);
      in_range = 0;
      foreach (model.blocks[i])
        if (model.blocks[i].id == qid && model.blocks[i].squashed < 0 && model.blocks[i].retired < 0)
          in_range = 1;
      if (!in_range) begin
        flush_valid = 1;
        flush_qid = qid;
        flush_slot = random.below(4);
        flush_taken = random.chance(50);
        flush_correct = random.chance(50);
        flush_slots = random.next();
      end
    end
  endfunction

  // illegal requests by queue ID, each port stepping through every ID outside the range
  bit        sweep_running = 0;
  int        sweep_flush_id = 0;
  int        sweep_retire_id = 0;
  bit [63:0] swept_flushes = 0;
  bit [63:0] swept_retirements = 0;
  bit [63:0] swept_pointers = 0;
  int        sweep_widest = 0;

  function automatic int next_outside(bit [63:0] window, int first);
    for (int offset = 0; offset < 64; offset++)
      if (!window[(first + offset) % 64])
        return (first + offset) % 64;
    return -1;
  endfunction

  function automatic void illegal_sweep();
    bit [63:0] window;
    int qid;
    window = model.range_ids();
    if ($countones(window) > sweep_widest)
      sweep_widest = $countones(window);
    if (!flush_valid) begin
      qid = next_outside(window, sweep_flush_id);
      if (qid >= 0) begin
        flush_valid = 1;
        flush_qid = qid;
        flush_slot = qid % 4;
        flush_taken = qid / 4 % 2;
        flush_correct = qid / 8 % 2;
        flush_slots = qid % 16;
        swept_flushes[qid] = 1;
        sweep_flush_id = (qid + 1) % 64;
      end
    end
    if (!retire_valid) begin
      // With the range empty the retire pointer itself is outside it.
      if (window == 0) begin
        qid = model.retire_pointer();
        swept_pointers[qid] = 1;
      end else begin
        qid = next_outside(window, sweep_retire_id);
        sweep_retire_id = (qid + 1) % 64;
      end
      retire_valid = 1;
      retire_qid = qid;
      retire_slots = 4'hf;
      retire_taken = qid % 16;
      swept_retirements[qid] = 1;
    end
  endfunction

  // register values over an access
  // The window starts eight cycles early because a counter may trail its event by a few cycles.
  bit [31:0] ring [8][8];
  int        ring_position = 0;
  bit        window_open = 0;
  bit [31:0] window_or [8];
  bit [31:0] window_and [8];
  bit [31:0] window_min [8];
  bit [31:0] window_max [8];

  function automatic void fold(bit [31:0] values [8]);
    for (int a = 0; a < 8; a++) begin
      bit [31:0] value;
      value = values[a];
      if (a == 2)
        value = {17'b0, value[14:8], 8'b0};
      window_or[a] |= values[a];
      window_and[a] &= values[a];
      if (value < window_min[a])
        window_min[a] = value;
      if (value > window_max[a])
        window_max[a] = value;
    end
  endfunction

  function automatic void current_values(output bit [31:0] values [8]);
    for (int a = 0; a < 8; a++)
      values[a] = model.read_register(a);
  endfunction

  function automatic void snapshot();
    bit [31:0] values [8];
    current_values(values);
    ring[ring_position] = values;
    ring_position = (ring_position + 1) % 8;
    if (window_open)
      fold(values);
  endfunction

  function automatic void open_window();
    bit [31:0] values [8];
    for (int a = 0; a < 8; a++) begin
      window_or[a] = 0;
      window_and[a] = '1;
      window_min[a] = '1;
      window_max[a] = 0;
    end
    current_values(values);
    fold(values);
    for (int i = 0; i < 8; i++)
      fold(ring[i]);
    window_open = 1;
  endfunction

  function automatic void check_read(bit write, bit [9:0] address, bit [31:0] value);
    bit bad;
    bad = 0;
    if (write)
      bad = value != 0;
    else if (address == 0)
      bad = value != BLOCK_ID;
    else if (address == 1 || address == 3)
      bad = (value & ~window_or[address]) != 0 || (window_and[address] & ~value) != 0;
    else if (address == 2)
      bad = (value & ~32'h0000_7F01) != 0 ||
            (value[0] & ~window_or[2][0]) || (window_and[2][0] & ~value[0]) ||
            {17'b0, value[14:8], 8'b0} < window_min[2] || {17'b0, value[14:8], 8'b0} > window_max[2];
    else if (address >= 4 && address <= 7)
      bad = value < window_min[address] || value > window_max[address];
    else
      bad = value != 0;
    if (bad) begin
      if (address <= 7 && !write)
        fail($sformatf("reg_rdata of a read of 0x%03h: seen 0x%08h, expected within 0x%08h to 0x%08h (bits %08h to %08h)",
                       address, value, window_min[address], window_max[address], window_and[address], window_or[address]));
      else
        fail($sformatf("reg_rdata of a %s of 0x%03h: seen 0x%08h, expected 0", write ? "write" : "read", address, value));
    end
  endfunction

  // stimulus reached
  int     ready_low_cycles = 0;
  int     zero_masks = 0;
  int     wide_masks = 0;
  int     high_addresses = 0;
  int     flushes_while_full = 0;

  // reads in the cycle of a table write
  bit     history_bypass [2][2][32];
  bit     loop_bypass [4][2][32];

  initial
    foreach (loop_bypass[k, value, position]) begin
      loop_bypass[k][value][position] = 0;
      if (k < 2)
        history_bypass[k][value][position] = 0;
    end

  // Counted only when the other table contents would have changed the prediction, which is what a fault in the
  // forwarded write data needs to be seen.
  function automatic void tally_bypass(bonito_bpu_block block);
    bit [31:0] writer_tag;
    bit [31:0] difference;
    bit [9:0] history;
    bit [1:0] counter;
    loop_entry_t entry;
    int position;
    writer_tag = bonito_bpu_model::block_tag(bypass_writer.address);
    difference = writer_tag ^ block.tag;
    position = -1;
    for (int i = 0; i < 32; i++)
      if (difference[i])
        position = i;
    if (position < 0 || $countones(difference) != 1 || model.flush_legal || !writer_exited[1])
      return;
    if (position >= 8 && model.history_tag[writer_tag[7:0]] == writer_tag[31:8] && block.history[bypass_slot] == 0) begin
      history = model.history_table[writer_tag[7:0]][bypass_slot];
      counter = model.pattern[bypass_slot][bonito_bpu_model::pattern_index(block.tag, history)];
      if (counter[1] != block.counter[bypass_slot][1])
        history_bypass[writer_tag[0]][writer_tag[position]][position] = 1;
    end
    entry = model.loop_table[bypass_slot][writer_tag[4:0]];
    if (entry.valid && entry.tag == writer_tag[31:6] && entry.confidence == 4'd15 && !block.hit[bypass_slot])
      loop_bypass[bypass_slot][writer_tag[position]][position] = 1;
  endfunction

  // slot 0 of the loop block of a followed program, at its retirements
  bonito_bpu_program_block tracked;
  bit tracked_exit = 0;
  longint tracked_start = 0;
  int tracked_runs = 0;
  int tracked_misses = 0;
  int tracked_decided = 0;
  int tracked_decided_wrong = 0;
  int tracked_exits = 0;
  int tracked_exit_misses = 0;

  function automatic void tally_program();
    bonito_bpu_block block;
    bit outcome;
    block = model.retired_block;
    if (tracked == null || block == null || block.address != tracked.address || !(block.active[0] && retire_slots[0]))
      return;
    outcome = retire_taken[0];
    tracked_runs++;
    if (outcome != block.presented[0])
      tracked_misses++;
    if (block.loop_decided[0]) begin
      tracked_decided++;
      if (outcome != block.presented[0])
        tracked_decided_wrong++;
    end
    if (outcome == tracked_exit) begin
      tracked_exits++;
      if (outcome != block.presented[0])
        tracked_exit_misses++;
    end
  endfunction

  // figures
  bit     measuring = 0;
  longint fetch_cycles = 0;
  longint accepted_requests = 0;
  longint measured_trainings = 0;
  longint measured_cycles = 0;
  int     worst_latency = 0;
  longint accepted_at [64];
  bit     wrap_seen = 0;
  int     last_qid = -1;
  longint last_flush_cycle = -100;
  longint last_presented_cycle = -1;
  longint release_cycle = -1;
  bit     check_first_prediction = 0;
  bit     first_prediction_seen = 0;
  bit [31:0] before_flushes = 0;

  initial
    foreach (accepted_at[i])
      accepted_at[i] = 0;

  // predictions seen at the port, by queue ID
  bit [3:0] seen_taken [64];
  bit [3:0] seen_loop [64];
  longint   seen_at [64];

  function automatic void check_outputs();
    if (fetch_ready !== model.fetch_ready)
      fail($sformatf("fetch_ready expected %0b seen %b", model.fetch_ready, fetch_ready));
    if (pred_valid !== model.pred_valid)
      fail($sformatf("pred_valid expected %0b seen %b (qid %0d expected)", model.pred_valid, pred_valid, model.pred_qid));
    if (pred_qid !== model.pred_qid)
      fail($sformatf("pred_qid expected %0d seen %0d", model.pred_qid, pred_qid));
    if (pred_slots !== model.pred_slots)
      fail($sformatf("pred_slots of qid %0d expected %04b seen %04b", model.pred_qid, model.pred_slots, pred_slots));
    if (pred_taken !== model.pred_taken)
      fail($sformatf("pred_taken of qid %0d expected %04b seen %04b", model.pred_qid, model.pred_taken, pred_taken));
    if (pred_loop !== model.pred_loop)
      fail($sformatf("pred_loop of qid %0d expected %04b seen %04b", model.pred_qid, model.pred_loop, pred_loop));
    if (pred_valid === 1'b0 && {pred_qid, pred_taken, pred_slots, pred_loop} !== '0)
      fail("pred_* not zero while pred_valid is low");

    // queue depth seen at the port
    if (pred_valid === 1'b1 && !$isunknown(pred_qid)) begin
      seen_taken[pred_qid] = pred_taken;
      seen_loop[pred_qid] = pred_loop;
      seen_at[pred_qid] = model.cycle;
      if (pred_qid >= QUEUE_DEPTH)
        fail($sformatf("pred_qid %0d beyond the queue depth %0d", pred_qid, QUEUE_DEPTH));
      if (last_qid == QUEUE_DEPTH - 1 && last_flush_cycle < last_presented_cycle) begin
        if (pred_qid !== 0)
          fail($sformatf("pred_qid %0d follows %0d, the queue depth is %0d", pred_qid, last_qid, QUEUE_DEPTH));
        else
          wrap_seen = 1;
      end
      last_qid = pred_qid;
      last_presented_cycle = model.cycle;
      if (model.cycle - accepted_at[pred_qid] > worst_latency)
        worst_latency = model.cycle - accepted_at[pred_qid];
      if (check_first_prediction && !first_prediction_seen) begin
        first_prediction_seen = 1;
        if (model.cycle != release_cycle + 134 || pred_qid !== 0)
          fail($sformatf("first prediction after reset in cycle %0d with qid %0d, expected cycle %0d and qid 0",
                         model.cycle, pred_qid, release_cycle + 134));
      end
    end
  endfunction

  function automatic void cycle_step();
    if (checking)
      check_outputs();

    if (rst_n_next && !rst_n) begin
      release_cycle = model.cycle;
      first_prediction_seen = 0;
    end
    rst_n = rst_n_next;
    if (!rst_n) begin
      last_qid = -1;
      branch_records.delete();
      resume_pending = 0;
    end
    refetching = null;
    choose_fetch();
    retire_valid = 0;
    retire_qid = 0;
    retire_slots = 0;
    retire_taken = 0;
    flush_valid = 0;
    flush_qid = 0;
    flush_slot = 0;
    flush_taken = 0;
    flush_correct = 0;
    flush_slots = 0;
    if (bu_enabled) begin
      branch_unit();
      illegal_request();
    end
    if (sweep_running)
      illegal_sweep();
    if (directed_retire) begin
      retire_valid = 1;
      retire_qid = directed_retire_qid;
      retire_slots = directed_retire_slots;
      retire_taken = directed_retire_taken;
      directed_retire = 0;
    end
    if (directed_flush) begin
      flush_valid = 1;
      flush_qid = directed_flush_qid;
      flush_slot = directed_flush_slot;
      flush_taken = directed_flush_taken;
      flush_correct = directed_flush_correct;
      flush_slots = directed_flush_slots;
      directed_flush = 0;
    end

    if (measuring && rst_n && fetch_valid) begin
      fetch_cycles++;
      if (fetch_ready === 1'b1)
        accepted_requests++;
    end
    if (measuring) begin
      measured_cycles++;
      if (retire_valid)
        measured_trainings++;
    end

    model.step(rst_n, fetch_valid, fetch_addr, fetch_mask,
               retire_valid, retire_qid, retire_slots, retire_taken,
               flush_valid, flush_qid, flush_slot, flush_taken, flush_correct, flush_slots);

    if (!rst_n)
      checking = 1;
    if (rst_n && model.clear_done && !fetch_ready)
      ready_low_cycles++;
    if (model.flush_legal && model.occupancy > QUEUE_DEPTH - 4)
      flushes_while_full++;
    if (model.accepted_block != null) begin
      if (fetch_mask == 0)
        zero_masks++;
      if ($countones(fetch_mask) > 4)
        wide_masks++;
      if (fetch_addr[42:32] != 0)
        high_addresses++;
      accepted_at[model.accepted_block.id] = model.accepted_block.accepted;
      last_accept_cycle = model.accepted_block.accepted;
      fetched_position[model.accepted_block.id] = held_position;
      if (bypass_reader != null && fetch_addr == bypass_reader.address) begin
        tally_bypass(model.accepted_block);
        bypass_reader = null;
      end
      if (resume_presented) begin
        resume_pending = 0;
        resumed++;
      end else if (held != null && fetch_addr == held.address)
        held = null;
    end
    if (model.flush_legal) begin
      resume_pending = !follow && refetching != null && model.flushed_block == refetching.block && refetching.refetch;
      resume_address = model.flushed_block.address;
      resume_mask = (refetching != null) ? refetching.refetch_mask : 0;
    end
    if (model.flush_legal)
      last_flush_cycle = model.cycle - 1;
    // fetch resumes after the flushed block, as a fetch unit would
    if (model.flush_legal && refetch && ordered) begin
      order_position = fetched_position[model.flushed_block.id] + 1;
      held = null;
    end
    if (follow) begin
      if (model.accepted_block != null && follow_due) begin
        follow_due = 0;
        follow_last = model.accepted_block;
      end
      if (model.flush_legal) begin
        follow_next = successor(model.flushed_block, model.flushed_block.direction);
        follow_due = 1;
        follow_last = null;
      end else if (model.presented_block != null && model.presented_block == follow_last) begin
        follow_next = successor(model.presented_block, model.presented_block.presented);
        follow_due = 1;
      end
    end
    tally_program();
    if (model.retired_block != null && bypass_writer != null && model.retired_block.address == bypass_writer.address &&
        model.pending.size() > 0 && model.pending[model.pending.size() - 1].loop_write[bypass_slot] == 1) begin
      writer_exited = {writer_exited[6:0], 1'b1};
      writer_history = model.pending[model.pending.size() - 1].history[bypass_slot];
    end else begin
      writer_exited = {writer_exited[6:0], 1'b0};
    end
    if (model.presented_block != null) begin
      branch_record record;
      record = new();
      record.block = model.presented_block;
      record.resolved = 0;
      record.flushed = 0;
      record.flushed_at = 0;
      record.wrong_slot = -1;
      record.flush_wait = (bu_flush_wait > 0) ? random.below(bu_flush_wait + 1) : 0;
      branch_records.push_back(record);
    end
    drop_records();
    snapshot();
  endfunction

  always @(negedge clk)
    if (bench_running)
      cycle_step();

  // register port monitor
  bit        reg_checking = 0;
  bit        req_sampled = 0;
  bit        reg_reset_sampled = 0;
  bit        reg_reset_before = 0;
  bit        ack_before = 0;
  bit        acked_request = 0;
  bit [31:0] rdata_before = 0;
  int        core_reset_cycles = 0;

  always @(posedge reg_clk) begin
    req_sampled <= reg_req;
    reg_reset_before <= reg_reset_sampled;
    reg_reset_sampled <= !reg_rst_n;
    if (!reg_rst_n)
      reg_checking <= 1;
  end

  always @(negedge reg_clk) begin
    core_reset_cycles = rst_n ? 0 : core_reset_cycles + 1;
    if (reg_checking) begin
      if ($isunknown({reg_ack, reg_rdata}))
        fail($sformatf("reg_ack %b or reg_rdata %h unknown", reg_ack, reg_rdata));
      else begin
        if (!reg_ack && reg_rdata != 0)
          fail($sformatf("reg_rdata 0x%08h while reg_ack is low", reg_rdata));
        if (reg_ack && reg_reset_sampled && reg_reset_before)
          fail("reg_ack high while reg_rst_n is low");
        if (reg_ack && !ack_before && (!req_sampled || acked_request))
          fail("reg_ack rose without a new request");
        if (reg_ack && !ack_before && core_reset_cycles >= 4)
          fail("reg_ack rose while rst_n is low");
        if (reg_ack && ack_before && reg_rdata != rdata_before)
          fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack is high", rdata_before, reg_rdata));
        if (reg_ack && !ack_before)
          acked_request = 1;
      end
    end
    if (!req_sampled)
      acked_request = 0;
    ack_before = reg_ack === 1'b1;
    rdata_before = reg_rdata;
  end

  // four-phase requester
  // One process serves every access, so its code is not repeated at each call. An access is dropped when reg_rst_n falls.
  bit        register_dropped = 0;
  bit        command_pending = 0;
  bit        command_write = 0;
  bit [9:0]  command_address = 0;
  bit [31:0] command_data = 0;
  bit        command_release = 0;
  bit        command_unchecked = 0;
  bit [31:0] command_value = 0;

  initial forever begin
    int waited;
    wait (command_pending);
    register_dropped = 0;
    command_value = 0;
    @(negedge reg_clk);
    if (command_release)
      reg_rst_n = 1;
    if (!reg_rst_n) begin
      register_dropped = 1;
      command_pending = 0;
      continue;
    end
    reg_write = command_write;
    reg_addr = command_address;
    reg_wdata = command_data;
    reg_req = 1;
    open_window();
    waited = 0;
    do begin
      @(negedge reg_clk);
      if (rst_n)
        waited++;
    end while (reg_ack !== 1'b1 && waited < 64 && reg_rst_n);
    if (!reg_rst_n) begin
      register_dropped = 1;
    end else if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for a %s of 0x%03h", command_write ? "write" : "read", command_address));
    end else begin
      command_value = reg_rdata;
      window_open = 0;
      if (!command_unchecked)
        check_read(command_write, command_address, command_value);
      if (command_write)
        model.write_register(command_address, command_data);
    end
    window_open = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    if (!register_dropped) begin
      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
      end while (reg_ack !== 1'b0 && waited < 64 && reg_rst_n);
      if (reg_ack !== 1'b0 && reg_rst_n)
        fail("reg_ack did not fall after reg_req fell");
    end
    command_pending = 0;
  end

  task automatic register_access(bit write, bit [9:0] address, bit [31:0] data, output bit [31:0] value,
                                 input bit release_reset = 0, input bit unchecked = 0);
    command_unchecked = unchecked;
    command_write = write;
    command_address = address;
    command_data = data;
    command_release = release_reset;
    command_pending = 1;
    wait (!command_pending);
    value = command_value;
  endtask

  task automatic register_read(bit [9:0] address, output bit [31:0] value, input bit release_reset = 0);
    register_access(0, address, 0, value, release_reset);
  endtask

  task automatic register_write(bit [9:0] address, bit [31:0] data);
    bit [31:0] value;
    register_access(1, address, data, value);
  endtask

  task automatic expect_register(bit [9:0] address, bit [31:0] expected);
    bit [31:0] value;
    register_read(address, value);
    if (value !== expected)
      fail($sformatf("register 0x%03h read 0x%08h, expected 0x%08h", address, value, expected));
  endtask

  // test helpers
  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic start_bench();
    rst_n_next = 0;
    reg_rst_n = 0;
    bench_running = 1;
    wait_cycles(6);
    @(negedge reg_clk);
    reg_rst_n = 1;
    @(posedge clk);
    rst_n_next = 1;
    wait_clear();
  endtask

  task automatic wait_clear();
    int waited;
    waited = 0;
    do begin
      wait_cycles(1);
      waited++;
    end while (!model.fetch_ready && waited < 400);
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    while ((!model.idle() || branch_records.size() != 0) && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(6);
    if (waited >= 2000)
      fail("the queue did not drain");
  endtask

  task automatic wait_presented(int count);
    int waited;
    waited = 0;
    while (waited < 200) begin
      int presented;
      presented = 0;
      foreach (model.blocks[i])
        if (model.blocks[i].squashed < 0 && model.blocks[i].retired < 0 && model.blocks[i].accepted + 5 <= model.cycle - 1)
          presented++;
      if (presented >= count)
        break;
      wait_cycles(1);
      waited++;
    end
  endtask

  // unretired, unsquashed blocks in order
  function automatic void live_blocks(output bonito_bpu_block live [$]);
    live.delete();
    foreach (model.blocks[i])
      if (model.blocks[i].squashed < 0 && model.blocks[i].retired < 0)
        live.push_back(model.blocks[i]);
  endfunction

  task automatic fetch_one(bit [42:0] address, bit [7:0] mask);
    directed_fetch = 1;
    directed_address = address;
    directed_mask = mask;
    wait_cycles(1);
  endtask

  task automatic retire_now(bit [5:0] qid, bit [3:0] slots = 0, bit [3:0] taken = 0);
    directed_retire = 1;
    directed_retire_qid = qid;
    directed_retire_slots = slots;
    directed_retire_taken = taken;
  endtask

  task automatic flush_now(bit [5:0] qid, bit [1:0] slot = 0, bit taken = 0, bit correct = 1, bit [3:0] slots = 4'hf);
    directed_flush = 1;
    directed_flush_qid = qid;
    directed_flush_slot = slot;
    directed_flush_taken = taken;
    directed_flush_correct = correct;
    directed_flush_slots = slots;
  endtask

  task automatic expect_error(bit [1:0] expected, string context_text);
    bit [31:0] value;
    register_read(3, value);
    if (value !== {30'b0, expected})
      fail($sformatf("ERROR read 0x%08h after %s, expected %0d", value, context_text, expected));
    if (value[1:0] != 0)
      register_write(3, value);
  endtask

  task automatic retire_all();
    bu_enabled = 1;
    bu_retire_lag = 1;
    fetch_mode = 0;
    wait_idle();
  endtask

  // fetch the given blocks in turn
  function automatic void rotate(bonito_bpu_program_block blocks [$]);
    working_set = blocks;
    recent.delete();
    held = null;
    ordered = 1;
    order_position = 0;
  endfunction

  task automatic wait_lookups(int count);
    bit [31:0] target;
    target = model.lookups + count;
    while (model.lookups < target)
      wait_cycles(1);
  endtask

  // age of a loop entry once the trainings in flight are written, so that fetch can stop before a lookup reads it
  function automatic int coming_age(int slot, int row);
    coming_age = model.loop_table[slot][row].age;
    foreach (model.pending[i])
      if (model.pending[i].loop_row == row && model.pending[i].loop_write[slot] != 0)
        coming_age = model.pending[i].loop_entry[slot].age;
  endfunction

  // every slot's loop entry held by the block at confidence 15, with a retired count below the limit
  function automatic bit learned(bonito_bpu_program_block blocks [$], int count_limit = 1024, bit [3:0] slots = 4'hf);
    foreach (blocks[i]) begin
      bit [31:0] tag;
      tag = bonito_bpu_model::block_tag(blocks[i].address);
      for (int k = 0; k < 4; k++) begin
        loop_entry_t entry;
        entry = model.loop_table[k][tag[4:0]];
        if (!slots[k])
          continue;
        if (!entry.valid || entry.tag != tag[31:6] || entry.confidence != 4'd15 || model.count_now[k][tag[4:0]] >= count_limit)
          return 0;
      end
    end
    return 1;
  endfunction

  task automatic print_figures();
    real rate;
    rate = (fetch_cycles == 0) ? 0.0 : real'(accepted_requests) / real'(fetch_cycles);
    $display("FIGURE lookups_per_cycle %0.4f", rate);
    $display("FIGURE direction_latency %0d", worst_latency);
  endtask

  // workload
  task automatic test_workload();
    bonito_bpu_program_block block;
    start_bench();

    block = add_block(32'h1234_5601, 8'h01);
    block.set(0, ALWAYS);
    block = add_block(32'h0badc0de, 8'h11);
    block.set(0, LOOP, 6);
    block = add_block(32'h7700_0a42, 8'h0F);
    block.set(2, RANDOM, 30);
    block.set(0, ALWAYS);
    block = add_block(32'h3141_5926, 8'hFF);
    block.set(3, PERIODIC, 4, 16'b1011);
    block.set(2, LOOP, 3);
    block.set(1, ALWAYS);
    block = add_block(32'h2718_2818, 8'h00);
    block = add_block(32'h5a5a_1203, 8'h24);
    block.set(1, LOOP, 20);
    block.set(0, RANDOM, 50);
    block = add_block(32'h1111_2204, 8'h81);
    block.set(1, PERIODIC, 2, 16'b10);
    block.set(0, ALWAYS);
    block = add_block(32'h6000_0005, 8'h07);
    block.set(0, LOOP, 12);
    // shared rows
    block = add_block(32'h8000_0001, 8'h03);
    block.set(1, RANDOM, 20);
    block.set(0, ALWAYS);
    block = add_block(32'h9234_5601, 8'h01);
    block.set(0, RANDOM, 70);
    block = add_block(32'h4abc_de03, 8'h30);
    block.set(1, ALWAYS);
    block = add_block(32'h0000_7e42, 8'hC0, 11'h5a3);
    block.set(1, LOOP, 9);
    block.set(0, RANDOM, 40);
    block = add_block(32'hfedc_ba98, 8'h3C);
    block.set(3, NEVER);
    block.set(2, PERIODIC, 3, 16'b100);
    block.set(1, RANDOM, 10);
    block.set(0, ALWAYS);

    fetch_mode = 1;
    bu_enabled = 1;
    bu_same_cycle_percent = 50;
    bu_redirect_percent = 2;
    measuring = 1;
    wait_cycles(20000);
    measuring = 0;
    retire_all();
    expect_register(10'h000, BLOCK_ID);
    expect_register(10'h003, 0);
    expect_register(10'h004, model.lookups);
    expect_register(10'h005, model.flushes);
    expect_register(10'h006, model.overrides);
    expect_register(10'h007, model.trainings);
    print_figures();
    $display("workload: %0d lookups, %0d trainings, %0d flushes, %0d overrides",
             model.lookups, model.trainings, model.flushes, model.overrides);
    goal(wrap_seen, "queue IDs wrapped at the queue depth");
    goal(model.overrides > 100, "loop overrides in the workload");
    goal(model.flushes > 100, "flushes in the workload");
    goal(worst_latency == 5, "direction latency of five cycles");
  endtask

  // flushes at every phase of the lookup pipeline
  task automatic test_flush_phases();
    bonito_bpu_program_block block;
    start_bench();
    block = add_block(32'h0000_1101, 8'h03);
    block.set(1, RANDOM, 50);
    block.set(0, ALWAYS);
    block = add_block(32'h0000_2202, 8'h01);
    block.set(0, ALWAYS);
    block = add_block(32'h0000_3303, 8'h0F);
    block.set(1, LOOP, 4);

    fetch_mode = 1;
    bu_enabled = 1;
    bu_flush_enabled = 0;
    bu_retire_lag = 12;
    wait_cycles(40);
    for (int pass = 0; pass < 3; pass++) begin
      for (int distance = 1; distance <= 9; distance++) begin
        bonito_bpu_block target;
        longint flush_cycle;
        int found;
        bit [1:0] slot;
        bit taken;
        found = 0;
        while (!found) begin
          target = null;
          foreach (model.blocks[i])
            if (model.blocks[i].squashed < 0 && model.blocks[i].retired < 0 &&
                model.blocks[i].accepted + 5 == model.cycle - distance)
              target = model.blocks[i];
          if (target != null && model.cycle - last_flush_cycle > 12)
            found = 1;
          else
            wait_cycles(1);
        end
        if (pass == 1)
          fetch_pause = 1;
        // draws in a fixed order
        taken = random.chance(50);
        slot = random.below(4);
        flush_now(target.id, slot, taken);
        flush_cycle = model.cycle;
        wait_cycles(1);
        if (!model.flush_legal && model.cycle - 1 == flush_cycle)
          fail($sformatf("flush of qid %0d presented %0d cycles earlier not taken by the model", target.id, distance));
        if (pass != 1) begin
          // request after the flush
          wait_cycles(5);
          @(negedge clk);
          #0.01;
          if (pred_valid !== 1'b1 || pred_qid !== (target.id + 1) % QUEUE_DEPTH)
            fail($sformatf("request after the flush of qid %0d in cycle %0d: pred_valid %b pred_qid %0d, expected qid %0d",
                           target.id, flush_cycle, pred_valid, pred_qid, (target.id + 1) % QUEUE_DEPTH));
        end
        wait_cycles(3 + random.below(5));
      end
      // consecutive flushes
      bu_retire_lag = 30;
      wait_cycles(30);
      begin
        bonito_bpu_block live [$];
        live_blocks(live);
        if (live.size() > 8) begin
          flush_now(live[6].id, 1, 1);
          wait_cycles(1);
          flush_now(live[2].id, 0, 0);
          wait_cycles(1);
          flush_now(live[4].id, 0, 1);
          wait_cycles(1);
        end
      end
      bu_retire_lag = 12;
      wait_cycles(30);
    end
    retire_all();
    expect_register(10'h003, 2);
    expect_register(10'h005, model.flushes);
    redirect_without_correction();
    block_entered_again();
  endtask

  // loop of fixed trip count, learned and then predicted by the loop predictor
  task automatic test_loop_learn();
    bonito_bpu_program_block trainer;
    bonito_bpu_program_block loop;
    bonito_bpu_program_block other;
    int replacements_before;
    start_bench();

    // The trainer shares the pattern counters of the loop but not its loop row, so the loop first mispredicts its exit
    // and allocates with exit direction 0.
    trainer = add_block(32'h2468_0a13, 8'h01);
    trainer.set(0, LOOP, 20);
    fetch_mode = 1;
    bu_enabled = 1;
    repeat_percent = 100;
    wait_cycles(220);
    fetch_mode = 0;
    wait_idle();

    working_set.delete();
    recent.delete();
    held = null;
    loop = add_block(32'h2468_0a03, 8'h05);
    loop.set(0, LOOP, 20);
    loop.set(1, NEVER);
    fetch_mode = 1;
    wait_cycles(900);
    goal(loop_exit_predictions >= 3, $sformatf("loop exits predicted by the loop predictor: %0d", loop_exit_predictions));

    // replacement by age
    other = add_block(32'h9999_9903, 8'h01);
    other.set(0, RANDOM, 50);
    working_set.delete(0);
    recent.delete();
    held = null;
    replacements_before = model.replacements;
    repeat_percent = 100;
    wait_cycles(400);
    goal(model.replacements > replacements_before, "loop entry replaced by a miss with age 0");
    goal(model.age_writes > 10, "loop entry aged by misses");
    fetch_mode = 0;
    wait_idle();
    expect_register(10'h006, model.overrides);
    loop_taken_body();
    loop_shared_row();
  endtask

  // a program that follows its predictions from the end of the clear, with every misprediction flushed
  task automatic start_program(bit [2:0] control);
    follow = 0;
    tracked = null;
    fetch_mode = 0;
    ordered = 0;
    refetch = 0;
    working_set.delete();
    program_by_address.delete();
    recent.delete();
    held = null;
    bu_enabled = 1;
    bu_flush_enabled = 1;
    bu_retire_lag = 3;
    bu_retire_percent = 100;
    bu_retire_gap = 1;
    bu_same_cycle_percent = 50;
    bu_flush_wait = 0;
    bu_redirect_percent = 0;
    bu_illegal_percent = 0;
    bu_arbitrary_percent = 0;
    start_bench();
    register_write(10'h001, control);
  endtask

  task automatic follow_program(bonito_bpu_program_block first, bonito_bpu_program_block loop, bit exit_direction);
    tracked = loop;
    tracked_exit = exit_direction;
    tracked_start = model.cycle;
    tracked_runs = 0;
    tracked_misses = 0;
    tracked_decided = 0;
    tracked_decided_wrong = 0;
    tracked_exits = 0;
    tracked_exit_misses = 0;
    follow_next = first;
    follow_last = null;
    follow_due = 1;
    follow = 1;
  endtask

  task automatic stop_program();
    follow = 0;
    follow_due = 0;
    wait_idle();
  endtask

  function automatic bit holds_loop(bonito_bpu_program_block block, int trip, bit exit_direction);
    bit [31:0] tag;
    loop_entry_t entry;
    tag = bonito_bpu_model::block_tag(block.address);
    entry = model.loop_table[0][tag[4:0]];
    return entry.valid && entry.tag == tag[31:6] && entry.trip == trip && entry.exit_direction == exit_direction &&
           entry.confidence == 4'd15;
  endfunction

  // A bottom-tested loop of 13 iterations in one block, taken back to itself 12 times. The entry is met first at a
  // taken iteration, so it must turn round before it learns the loop.
  task automatic loop_taken_body();
    bit [2:0] controls [2] = '{3'b111, 3'b101};
    int runs [2];
    int misses [2];
    real rate [2];
    int decided_learned;
    int turnarounds;
    longint learned_cycle;
    for (int pass = 0; pass < 2; pass++) begin
      bonito_bpu_program_block loop;
      bonito_bpu_program_block after;
      start_program(controls[pass]);
      loop = add_block(32'h4d2c_6b15, 8'h01);
      loop.set(0, LOOP, 13);
      after = add_block(32'h1e77_0392, 8'h00);
      loop.taken_target = loop;
      loop.fall_through = after;
      after.taken_target = loop;
      after.fall_through = loop;
      follow_program(loop, loop, 0);
      turnarounds = model.turnarounds;
      learned_cycle = -1;
      decided_learned = 0;
      for (int c = 0; c < 3000; c++) begin
        wait_cycles(1);
        if (learned_cycle < 0 && holds_loop(loop, 13, 0)) begin
          learned_cycle = model.cycle - tracked_start;
          decided_learned = tracked_decided;
        end
      end
      stop_program();
      runs[pass] = tracked_runs;
      misses[pass] = tracked_misses;
      rate[pass] = 100.0 * real'(tracked_misses) / real'(tracked_runs);
      $display("taken-body loop, CTRL %03b: %0d branches, %0d mispredicted (%0.1f%%), %0d loop-decided, %0d of them wrong, learned in cycle %0d",
               controls[pass], tracked_runs, tracked_misses, rate[pass], tracked_decided, tracked_decided_wrong, learned_cycle);
      if (pass == 0) begin
        goal(model.turnarounds > turnarounds, "taken-body loop entry turned round");
        goal(learned_cycle >= 0, "taken-body loop learned with trip count 13 and exit direction 0");
        goal(tracked_decided - decided_learned >= 13, $sformatf("taken-body loop decided by the loop predictor after learning: %0d",
                                                               tracked_decided - decided_learned));
        goal(tracked_decided_wrong == 0, $sformatf("taken-body loop mispredicted by the loop predictor: %0d", tracked_decided_wrong));
      end
      expect_error(0, "the taken-body loop");
    end
    goal(misses[0] * runs[1] <= misses[1] * runs[0],
         $sformatf("taken-body loop mispredicted %0.1f%% with the loop override and %0.1f%% without", rate[0], rate[1]));
  endtask

  // A loop of 19 not-taken iterations and a taken exit, longer than the history, so that only the loop predictor
  // sees its exit. A random branch of another tag in its loop row runs first, allocates the entry and runs again
  // between every two instances of the loop. The random branch confirms a trip count of its own now and then, which
  // sets its age back to 15, so the loop can take a while to replace it.
  task automatic loop_shared_row();
    localparam int LEARN_LIMIT = 10000;
    bonito_bpu_program_block loop;
    bonito_bpu_program_block other;
    int runs;
    int decided;
    int decided_wrong;
    int exits;
    int exit_misses;
    int waited;
    int lost;
    start_program(3'b111);
    loop = add_block(32'h5e1f_2a09, 8'h01);
    loop.set(0, EXIT_TAKEN, 20);
    other = add_block(32'h71c3_8429, 8'h01);
    other.set(0, FIRST_TAKEN, 50);
    loop.taken_target = other;
    loop.fall_through = loop;
    other.taken_target = loop;
    other.fall_through = loop;
    follow_program(other, loop, 1);
    waited = 0;
    while (!holds_loop(loop, 20, 1) && waited < LEARN_LIMIT) begin
      wait_cycles(1);
      waited++;
    end

    // every confirmation sets the age to 15, so the loop keeps its entry against the random branch
    runs = tracked_runs;
    decided = tracked_decided;
    decided_wrong = tracked_decided_wrong;
    exits = tracked_exits;
    exit_misses = tracked_exit_misses;
    lost = 0;
    for (int c = 0; c < 3000; c++) begin
      wait_cycles(1);
      if (!holds_loop(loop, 20, 1))
        lost++;
    end
    stop_program();
    runs = tracked_runs - runs;
    decided = tracked_decided - decided;
    decided_wrong = tracked_decided_wrong - decided_wrong;
    exits = tracked_exits - exits;
    exit_misses = tracked_exit_misses - exit_misses;
    $display("loop sharing its row: %0d instances, %0d exits mispredicted, %0d loop-decided; in the 3000 cycles from cycle %0d: %0d instances, %0d exits mispredicted, %0d of %0d predictions loop-decided, entry lost in %0d cycles",
             tracked_exits, tracked_exit_misses, tracked_decided, waited, exits, exit_misses, decided, runs, lost);
    goal(waited < LEARN_LIMIT, $sformatf("loop sharing its row learned with trip count 20 and exit direction 1 in cycle %0d", waited));
    goal(decided >= 100 && decided == runs && decided_wrong == 0,
         $sformatf("loop sharing its row decided by the loop predictor: %0d of %0d predictions, %0d wrong", decided, runs, decided_wrong));
    goal(exits > 0 && exit_misses == 0, $sformatf("loop sharing its row: %0d exits mispredicted in %0d instances", exit_misses, exits));
    goal(lost == 0, $sformatf("loop sharing its row kept its entry: lost in %0d of 3000 cycles", lost));
    expect_error(0, "the loop sharing its row");
  endtask

  // one block looked up and retired in every cycle
  task automatic test_one_block_loop();
    bonito_bpu_program_block block;
    real lookups_rate;
    real trainings_rate;
    start_bench();
    // Slot 3, the first branch, is a loop taken 15 times in 16, so the slots behind it are mostly not executed. Their
    // speculative history and count must follow what training records for them, a 0 and a held count.
    block = add_block(32'h0c0f_fee5, 8'h0F);
    block.set(0, NEVER);
    block.set(1, NEVER);
    block.set(2, NEVER);
    block.set(3, LOOP, 16);
    fetch_mode = 1;
    bu_enabled = 1;
    repeat_percent = 100;
    wait_cycles(1500);
    fetch_cycles = 0;
    accepted_requests = 0;
    measured_trainings = 0;
    measured_cycles = 0;
    before_flushes = model.flushes;
    measuring = 1;
    wait_cycles(2000);
    measuring = 0;
    lookups_rate = real'(accepted_requests) / real'(fetch_cycles);
    trainings_rate = real'(measured_trainings) / real'(measured_cycles);
    $display("FIGURE one_block_lookups_per_cycle %0.4f", lookups_rate);
    $display("FIGURE one_block_trainings_per_cycle %0.4f", trainings_rate);
    goal(model.flushes == before_flushes, "no misprediction once the block is learned");
    goal(lookups_rate == 1.0, "one lookup per cycle");
    goal(trainings_rate > 0.999, "one retirement per cycle");
    goal(model.overrides > 0, "loop overrides of the one-block loop");
    retire_all();
    expect_register(10'h007, model.trainings);
    behind_taken_slot();
  endtask

  // two blocks that share a loop row, with the old owner's copies in flight
  task automatic test_loop_replace();
    bonito_bpu_program_block owner;
    bonito_bpu_program_block intruder;
    int replacements_before;
    int stale_before;
    int waited;
    start_bench();
    owner = add_block(32'h1357_9b2c, 8'h01);
    owner.set(0, LOOP, 6);
    fetch_mode = 1;
    bu_enabled = 1;
    repeat_percent = 100;
    wait_cycles(300);
    fetch_mode = 0;
    wait_idle();
    goal(model.loop_table[0][12].valid && model.loop_table[0][12].confidence == 15, "owner's entry confident");

    // age the owner's entry
    working_set.delete();
    recent.delete();
    held = null;
    intruder = add_block(32'h0246_8a0c, 8'h01);
    intruder.set(0, CONTRARY);
    fetch_mode = 1;
    waited = 0;
    while (coming_age(0, 12) != 0 && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    fetch_mode = 0;
    wait_idle();
    goal(model.loop_table[0][12].valid && model.loop_table[0][12].tag == owner.address[31:6] &&
         model.loop_table[0][12].age == 0, "owner's entry aged to 0");

    // The replacing miss retires late, so the owner's copies fetched after its flush read the old entry and generation.
    working_set.delete();
    recent.delete();
    held = null;
    working_set.push_back(intruder);
    for (int i = 0; i < 7; i++)
      working_set.push_back(owner);
    ordered = 1;
    refetch = 1;
    bu_retire_gap = 6;
    bu_same_cycle_percent = 0;
    replacements_before = model.replacements;
    stale_before = model.stale_hits;
    fetch_mode = 1;
    waited = 0;
    while (model.replacements == replacements_before && waited < 500) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(40);
    fetch_mode = 0;
    wait_idle();
    goal(model.replacements > replacements_before, "intruder replaced the owner's entry");
    goal(model.stale_hits > stale_before, "owner's blocks with a stale generation retired");
    goal(model.loop_table[0][12].tag == intruder.address[31:6], "intruder holds the row");

    // both blocks, then owner alone
    ordered = 0;
    refetch = 0;
    bu_retire_gap = 1;
    bu_same_cycle_percent = 50;
    repeat_percent = 30;
    fetch_mode = 1;
    wait_cycles(300);
    retire_all();
    expect_register(10'h006, model.overrides);
    stale_generation_miss();
  endtask

  // retirement and flush of one block, back-to-back retirements, consecutive flushes
  task automatic test_retire_flush();
    bonito_bpu_program_block block;
    bonito_bpu_block live [$];
    bonito_bpu_block target;
    int waited;
    start_bench();
    block = add_block(32'h00aa_bb01, 8'h03);
    block.set(1, RANDOM, 50);
    block.set(0, ALWAYS);
    block = add_block(32'h00cc_dd02, 8'h01);
    block.set(0, LOOP, 5);

    // empty queue
    retire_now(0);
    wait_cycles(1);
    flush_now(0);
    wait_cycles(4);
    expect_error(3, "a retirement and a flush of an empty queue");

    // flush of a retired block
    fetch_mode = 1;
    wait_cycles(8);
    fetch_mode = 0;
    wait_presented(8);
    live_blocks(live);
    retire_now(live[0].id, 1, 0);
    wait_cycles(1);
    flush_now(live[0].id, 0, 1);
    wait_cycles(5);
    expect_error(2, "a flush of a retired block");

    // same block, same cycle
    live_blocks(live);
    retire_now(live[0].id, 3, 1);
    flush_now(live[0].id, 1, 0, 1, 4'b0010);
    wait_cycles(1);

    // different blocks, same cycle
    fetch_mode = 1;
    wait_cycles(16);
    fetch_mode = 0;
    wait_presented(16);
    live_blocks(live);
    retire_now(live[0].id, 1, 0);
    flush_now(live[12].id, 1, 0);
    wait_cycles(1);

    // consecutive flushes
    live_blocks(live);
    flush_now(live[8].id, 0, 1);
    wait_cycles(1);
    flush_now(live[9].id, 0, 0);
    wait_cycles(1);
    flush_now(live[4].id, 1, 1);
    wait_cycles(1);
    flush_now(live[4].id, 0, 0);
    wait_cycles(5);
    expect_error(2, "a flush of a squashed block");

    // retirement out of order
    live_blocks(live);
    retire_now((live[0].id + 1) % QUEUE_DEPTH, 1, 1);
    wait_cycles(5);
    expect_error(1, "a retirement of a block that is not the oldest");

    // flush of a block just presented
    fetch_mode = 1;
    wait_cycles(3);
    fetch_mode = 0;
    target = null;
    while (target == null) begin
      foreach (model.blocks[i])
        if (model.blocks[i].squashed < 0 && model.blocks[i].retired < 0 && model.blocks[i].accepted + 5 == model.cycle)
          target = model.blocks[i];
      if (target == null)
        wait_cycles(1);
    end
    flush_now(target.id, 0, 0);
    wait_cycles(1);
    flush_now(target.id, 1, 1);
    wait_cycles(5);
    expect_error(2, "a flush of a block presented in the same cycle");
    retire_all();

    // back-to-back retirements
    fetch_mode = 1;
    bu_enabled = 1;
    bu_same_cycle_percent = 50;
    bu_redirect_percent = 2;
    wait_cycles(400);
    fetch_mode = 0;
    wait_idle();
    expect_error(0, "a correct branch unit");
    expect_register(10'h007, model.trainings);
    expect_register(10'h005, model.flushes);

    // flush of a freed block
    flush_now(model.last_id);
    wait_cycles(5);
    expect_error(2, "a flush of a freed block");

    // every ID outside the range, with the queue partly filled
    before_flushes = model.flushes;
    bu_retire_lag = 12;
    fetch_mode = 1;
    sweep_running = 1;
    wait_cycles(300);

    // sparse requests, so that the range is often empty and the retire pointer steps through every ID
    fetch_mode = 0;
    bu_retire_lag = 1;
    wait_cycles(20);
    fetch_gap = 8;
    fetch_mode = 1;
    waited = 0;
    while (swept_pointers[QUEUE_DEPTH - 1:0] != '1 && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    sweep_running = 0;
    fetch_gap = 1;
    retire_all();
    goal(swept_flushes == '1 && swept_retirements == '1, "illegal flushes and retirements of every queue ID");
    goal(swept_pointers[QUEUE_DEPTH - 1:0] == '1, "illegal retirements at every position of the retire pointer");
    goal(model.flushes > before_flushes, "legal flushes during the sweep");
    goal(sweep_widest >= 8, $sformatf("range of %0d blocks at most during the sweep", sweep_widest));
    expect_error(3, "illegal flushes and retirements of every queue ID");
    expect_register(10'h005, model.flushes);
    expect_register(10'h007, model.trainings);
    consecutive_flushes();
  endtask

  // rst_n in mid-traffic, and retirements and flushes during reset and clear
  task automatic test_core_reset();
    bonito_bpu_program_block block;
    int lengths [4] = '{3, 5, 4, 12};
    start_bench();
    block = add_block(32'h00ab_cd01, 8'h03);
    block.set(1, RANDOM, 40);
    block.set(0, ALWAYS);
    block = add_block(32'h00ef_0102, 8'h01);
    block.set(0, LOOP, 7);
    block = add_block(32'h0345_6789, 8'h0F);
    block.set(2, RANDOM, 50);
    fetch_mode = 1;
    bu_enabled = 1;
    check_first_prediction = 1;

    for (int round = 0; round < 4; round++) begin
      bu_retire_percent = (round == 2) ? 0 : 100;
      wait_cycles(150 + random.below(20));
      rst_n_next = 0;
      wait_cycles(1);
      bu_enabled = 0;
      for (int i = 1; i < lengths[round]; i++) begin
        if (i == 1) begin
          retire_now(random.below(QUEUE_DEPTH), 1, 1);
          flush_now(random.below(QUEUE_DEPTH), 0, 1);
        end
        wait_cycles(1);
      end
      rst_n_next = 1;
      wait_cycles(1);
      bu_enabled = 1;
      bu_retire_percent = 100;
      if (round == 3) begin
        // reset during the clear
        wait_cycles(60);
        rst_n_next = 0;
        wait_cycles(3);
        rst_n_next = 1;
        wait_cycles(1);
      end
      if (round == 0) begin
        wait_cycles(10);
        retire_now(0, 1, 1);
        wait_cycles(1);
        flush_now(0, 0, 1);
        wait_cycles(3);
        expect_error(3, "a retirement and a flush during the table clear");
      end
      // first request after the clear
      while (model.cycle < release_cycle + 140)
        wait_cycles(1);
      goal(first_prediction_seen, $sformatf("a prediction after the clear of round %0d", round));
    end

    // requests during reset
    wait_cycles(100);
    fetch_mode = 0;
    wait_idle();
    expect_error(0, "idle traffic");
    rst_n_next = 0;
    wait_cycles(2);
    retire_now(0, 1, 1);
    flush_now(0, 0, 1);
    wait_cycles(3);
    rst_n_next = 1;
    wait_cycles(4);
    expect_error(0, "a retirement and a flush during reset");
    wait_clear();
    retire_all();
    expect_register(10'h002, 32'h0000_0001);
  endtask

  // reg_rst_n alone and rst_n alone, in mid-access and mid-traffic
  task automatic test_reg_reset();
    bonito_bpu_program_block block;
    bit [31:0] value;
    bit [2:0] written;
    start_bench();
    block = add_block(32'h0101_0101, 8'h03);
    block.set(1, RANDOM, 30);
    block.set(0, LOOP, 5);
    block = add_block(32'h0202_0202, 8'h01);
    block.set(0, ALWAYS);
    fetch_mode = 1;
    bu_enabled = 1;
    wait_cycles(50);

    // reg_rst_n in mid-read
    for (int round = 0; round < 6; round++) begin
      fork
        register_read(10'h004 + round % 4, value);
        begin
          repeat (1 + round) @(negedge reg_clk);
          reg_rst_n = 0;
        end
      join
      repeat (1 + round % 3) @(negedge reg_clk);
      register_read(10'h000, value, 1);
      if (value !== BLOCK_ID)
        fail($sformatf("ID read 0x%08h in the first cycle after reg_rst_n", value));
      wait_cycles(10 + random.below(10));
    end

    // reg_rst_n in mid-write
    fetch_mode = 0;
    wait_idle();
    written = 3'b011;
    fork
      register_write(10'h001, written);
      begin
        repeat (2) @(negedge reg_clk);
        reg_rst_n = 0;
      end
    join
    repeat (2) @(negedge reg_clk);
    register_access(0, 10'h001, 0, value, 1, 1);
    if (value !== 7 && value !== written)
      fail($sformatf("CTRL read 0x%08h after a write cut by reg_rst_n, expected 7 or %0d", value, written));
    model.control = value[2:0];
    register_write(10'h001, 7);
    expect_register(10'h001, 7);

    // rst_n in mid-write
    fork
      register_write(10'h001, 3'b101);
      begin
        wait_cycles(1);
        rst_n_next = 0;
        wait_cycles(60);
        rst_n_next = 1;
      end
    join
    expect_register(10'h001, 3'b101);
    register_write(10'h001, 7);
    wait_clear();

    // rst_n in mid-read
    fetch_mode = 1;
    wait_cycles(100);
    fork
      register_read(10'h004, value);
      begin
        wait_cycles(2);
        rst_n_next = 0;
        wait_cycles(40);
        rst_n_next = 1;
      end
    join
    wait_clear();

    // access right after rst_n
    wait_cycles(100);
    fetch_mode = 0;
    rst_n_next = 0;
    wait_cycles(30);
    rst_n_next = 1;
    @(negedge clk);
    register_read(10'h002, value);
    if (value !== 0)
      fail($sformatf("STATUS read 0x%08h just after rst_n, expected 0 during the clear", value));
    wait_clear();
    expect_register(10'h002, 1);

    // reg_rst_n with no access
    fetch_mode = 1;
    wait_cycles(100);
    @(negedge reg_clk);
    reg_rst_n = 0;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1;
    expect_register(10'h001, 7);
    retire_all();
    expect_register(10'h004, model.lookups);
    expect_register(10'h007, model.trainings);
    reset_between_reads();
  endtask

  // register map and the enables of CTRL
  task automatic test_registers();
    bonito_bpu_program_block block;
    bit [31:0] value;
    bonito_bpu_program_block always_taken;

    rst_n_next = 0;
    reg_rst_n = 0;
    bench_running = 1;
    wait_cycles(6);
    @(negedge reg_clk);
    reg_rst_n = 1;
    @(posedge clk);
    rst_n_next = 1;
    // during the clear
    expect_register(10'h002, 0);
    expect_register(10'h000, BLOCK_ID);
    expect_register(10'h001, 7);
    wait_clear();
    expect_register(10'h002, 1);
    expect_register(10'h003, 0);
    for (int a = 4; a < 8; a++)
      expect_register(a, 0);

    // unmapped and read-only
    register_write(10'h000, 32'h0);
    register_write(10'h002, 32'hffff_ffff);
    register_write(10'h004, 32'h1234_5678);
    register_write(10'h008, 32'hffff_ffff);
    register_write(10'h3ff, 32'hffff_ffff);
    expect_register(10'h008, 0);
    expect_register(10'h3ff, 0);
    expect_register(10'h200, 0);
    expect_register(10'h000, BLOCK_ID);
    expect_register(10'h004, 0);
    register_write(10'h001, 32'hffff_fff8);
    expect_register(10'h001, 0);
    register_write(10'h001, 32'h7);
    expect_register(10'h001, 7);

    always_taken = add_block(32'h0055_aa01, 8'h03);
    always_taken.set(1, NEVER);
    always_taken.set(0, ALWAYS);
    block = add_block(32'h0066_bb02, 8'h01);
    block.set(0, LOOP, 4);

    // all enables on
    fetch_mode = 1;
    bu_enabled = 1;
    wait_cycles(500);
    fetch_mode = 0;
    wait_idle();
    goal(model.overrides > 0, "loop overrides before CTRL is changed");
    expect_register(10'h004, model.lookups);
    expect_register(10'h005, model.flushes);
    expect_register(10'h006, model.overrides);
    expect_register(10'h007, model.trainings);

    // each enable off
    for (int setting = 0; setting < 4; setting++) begin
      bit [2:0] control;
      control = (setting == 0) ? 3'b110 : (setting == 1) ? 3'b101 : (setting == 2) ? 3'b011 : 3'b000;
      register_write(10'h001, control);
      expect_register(10'h001, control);
      fetch_mode = 1;
      wait_cycles(150);
      fetch_mode = 0;
      wait_idle();
      expect_register(10'h006, model.overrides);
      expect_register(10'h007, model.trainings);
      register_write(10'h001, 7);
      fetch_mode = 1;
      wait_cycles(100);
      fetch_mode = 0;
      wait_idle();
    end

    // occupancy
    bu_enabled = 0;
    for (int i = 0; i < 10; i++)
      fetch_one(always_taken.address, always_taken.mask);
    wait_cycles(12);
    expect_register(10'h002, 32'h0000_0a01);
    bu_enabled = 1;
    wait_idle();
    expect_register(10'h002, 32'h0000_0001);

    // ERROR bits
    retire_now(5);
    wait_cycles(5);
    expect_register(10'h003, 1);
    flush_now(9);
    wait_cycles(5);
    expect_register(10'h003, 3);
    register_write(10'h003, 32'h0000_0001);
    expect_register(10'h003, 2);
    register_write(10'h003, 32'hffff_fffc);
    expect_register(10'h003, 2);
    register_write(10'h003, 32'h0000_0002);
    expect_register(10'h003, 0);

    // full queue
    bu_enabled = 0;
    fetch_mode = 1;
    wait_cycles(80);
    fetch_mode = 0;
    wait_cycles(10);
    goal(model.occupancy >= QUEUE_DEPTH - 3, $sformatf("queue filled, occupancy %0d", model.occupancy));
    expect_register(10'h002, model.read_register(2));
    retire_all();
    expect_register(10'h004, model.lookups);
    expect_register(10'h005, model.flushes);
    expect_register(10'h006, model.overrides);
    expect_register(10'h007, model.trainings);
  endtask

  // table bypass, then every loop entry from a fresh reset
  task automatic test_tables();
    bypass_sweep();
    loop_sweep();
  endtask

  // every loop entry learned, then predicted from the tables, from copies in the pipeline and the queue, and aged
  task automatic loop_sweep();
    bit [7:0] masks [4] = '{8'h0f, 8'hf0, 8'h5a, 8'hff};
    int sizes [4] = '{5, 3, 2, 1};
    int gaps [4] = '{1, 2, 3, 5};
    bonito_bpu_program_block owners [$];
    bonito_bpu_program_block intruders [$];
    bonito_bpu_program_block group [$];
    int first;
    int waited;
    int replacements_before;
    int resolved;
    start_bench();

    // one owner per loop row, trips of 2 to 191 iterations
    for (int row = 0; row < 32; row++) begin
      bonito_bpu_program_block block;
      bit [31:0] tag;
      tag = random.next();
      tag[7:0] = 8'(row);
      block = add_block(tag, masks[row % 4], (row % 3 == 0) ? 11'(random.next()) : 11'd0);
      for (int k = 0; k < 4; k++)
        block.set(k, EXIT_TAKEN, 2 + 6 * row + k);
      owners.push_back(block);
    end

    // Learned four blocks at a time. Mispredictions are retired without a flush, because squashed requests would
    // cost a third of the cycles. Taken branches leave the block, so that every slot of an intruder below sees exactly
    // eight misses in a pass.
    bu_enabled = 1;
    bu_near_target_percent = 0;
    bu_flush_enabled = 0;
    fetch_mode = 1;
    for (first = 0; first < 32; first += 4) begin
      group.delete();
      for (int i = first; i < first + 4; i++)
        group.push_back(owners[i]);
      rotate(group);
      waited = 0;
      while (!learned(group) && waited < 4 * 60 * (6 * first + 28)) begin
        wait_cycles(16);
        waited += 16;
      end
      goal(learned(group), $sformatf("loop entries of rows %0d to %0d confident", first, first + 3));
    end

    // all 32 in turn, so that no copy is in flight and counts come from the retired-count table
    bu_flush_enabled = 1;
    rotate(owners);
    wait_cycles(32 * 200);
    goal(learned(owners), "every loop entry confident after a pass from the tables");

    // groups of five, three, two and one, so that copies come from the queue and from each pipeline stage
    first = 0;
    for (int g = 0; first < 32; g++) begin
      int size;
      size = (first + sizes[g % 4] > 32) ? 32 - first : sizes[g % 4];
      group.delete();
      for (int i = first; i < first + size; i++)
        group.push_back(owners[i]);
      rotate(group);
      wait_cycles(size * (6 * (first + size) + 20));
      first += size;
    end

    // counts past 511 and 1023 while the entries stay confident, at each distance of the copy
    group.delete();
    group.push_back(owners[0]);
    rotate(group);
    for (int pass = 0; pass <= 4; pass++) begin
      for (int k = 0; k < 4; k++)
        owners[0].set(k, EXIT_TAKEN, 2 + k);
      waited = 0;
      while (!learned(group, 16) && waited < 4000) begin
        wait_cycles(4);
        waited += 4;
      end
      goal(learned(group, 16), $sformatf("short loops relearned after long run %0d", pass));
      if (pass == 4)
        break;
      fetch_gap = gaps[pass];
      for (int k = 0; k < 4; k++)
        owners[0].set(k, NEVER);
      wait_lookups((pass == 0 || pass == 3) ? 1100 : 600);
      fetch_gap = 1;
    end

    // Prediction is off while the intruders run, so that each of their taken branches misses. Eight misses per
    // slot take the age from 15 to 7, and eight more replace the entry.
    for (int row = 0; row < 32; row++) begin
      bonito_bpu_program_block block;
      bit [31:0] tag;
      tag = random.next();
      tag[7:0] = {3'b111, 5'(row)};
      block = add_block(tag, 8'h0f);
      block.set(3, PERIODIC, 4, 16'b0001);
      block.set(2, PERIODIC, 3, 16'b001);
      block.set(1, PERIODIC, 2, 16'b01);
      block.set(0, ALWAYS);
      intruders.push_back(block);
    end
    replacements_before = model.replacements;
    foreach (model.high_age_misses[id])
      model.high_age_misses[id] = 0;
    for (int pass = 0; pass < 2; pass++) begin
      fetch_mode = 0;
      wait_idle();
      register_write(10'h001, 3'b110);
      bu_flush_enabled = pass == 0;
      refetch = 1;
      rotate(intruders);
      fetch_mode = 1;
      resolved = intruders[31].count[3] + 32;
      while (intruders[31].count[3] < resolved)
        wait_cycles(1);
      fetch_mode = 0;
      wait_idle();
      register_write(10'h001, 3'b111);
      bu_flush_enabled = 1;
      refetch = 0;
      rotate(owners);
      fetch_mode = 1;
      wait_lookups(32);
      fetch_mode = 0;
      wait_idle();
      if (pass == 0) begin
        int missing;
        missing = 0;
        for (int id = 0; id < QUEUE_DEPTH; id++)
          missing += 4 - $countones(model.high_age_misses[id]);
        goal(missing == 0, $sformatf("queue IDs and slots trained with an age of 8 or more: %0d missing", missing));
        goal(learned(owners), "owners' entries kept through eight misses");
      end
    end
    goal(model.replacements - replacements_before >= 100,
         $sformatf("owners' entries replaced by the intruders: %0d", model.replacements - replacements_before));
    expect_register(10'h003, 0);
  endtask

  // rows read in the cycle of their write by blocks whose tags differ from the writer's in one bit
  task automatic bypass_sweep();
    bit [23:0] high = 24'h5a_c3a5;
    bit [7:0] rows [8] = '{8'h20, 8'hc1, 8'h63, 8'h82, 8'ha4, 8'h45, 8'he7, 8'h06};
    int missing;
    start_bench();
    bu_enabled = 1;
    for (int writer_index = 0; writer_index < 8; writer_index++) begin
      bonito_bpu_program_block readers [$];
      bonito_bpu_program_block group [$];
      bit [31:0] tag;
      bit [9:0] history;
      int slot;
      int waited;
      slot = writer_index / 2;
      tag = {(writer_index % 2 == 1) ? ~high : high, rows[writer_index]};

      // The writer is fetched in every free cycle, so its copies keep it off the history table. Its slot alternates,
      // so every second retirement is a loop exit at confidence 15 and writes one history, which the readers follow.
      bypass_writer = add_block(tag, 8'h0f);
      bypass_writer.set(slot, LOOP, 2);
      for (int position = 6; position < 32; position++)
        readers.push_back(add_block(tag ^ (32'd1 << position), 8'h0f));
      group.push_back(bypass_writer);
      rotate(group);
      bypass_slot = slot;
      fetch_mode = 1;
      waited = 0;
      while (waited < 2000 && !learned(group, 1024, 4'b1 << slot)) begin
        wait_cycles(1);
        waited++;
      end
      goal(waited < 2000, $sformatf("writer %0d learned", writer_index));
      wait_cycles(10);

      // each reader goes against the counter that the writer's history would select
      history = writer_history;
      foreach (readers[i]) begin
        bit [31:0] reader_tag;
        bit [1:0] counter;
        reader_tag = bonito_bpu_model::block_tag(readers[i].address);
        counter = model.pattern[slot][bonito_bpu_model::pattern_index(reader_tag, history)];
        readers[i].set(slot, counter[1] ? NEVER : ALWAYS);
      end

      for (int round = 0; round < 3; round++) begin
        foreach (readers[i]) begin
          bypass_reader = readers[i];
          waited = 0;
          while (bypass_reader != null && waited < 200) begin
            wait_cycles(1);
            waited++;
          end
          bypass_reader = null;
          wait_cycles(3);
        end
      end
      fetch_mode = 0;
      wait_idle();
    end
    bypass_writer = null;

    missing = 0;
    for (int value = 0; value < 2; value++)
      for (int position = 6; position < 32; position++) begin
        for (int bank = 0; bank < 2; bank++)
          if (position >= 8 && !history_bypass[bank][value][position]) begin
            missing++;
            $display("history bank %0d tag bit %0d written as %0d: not read in the cycle of the write", bank, position, value);
          end
        for (int k = 0; k < 4; k++)
          if (!loop_bypass[k][value][position]) begin
            missing++;
            $display("loop table %0d tag bit %0d written as %0d: not read in the cycle of the write", k, position, value);
          end
      end
    goal(missing == 0, $sformatf("%0d table tag bits not read in the cycle of a write", missing));
    expect_register(10'h003, 0);
  endtask

  // directed requests, taken at the next falling edge of clk
  task automatic apply_directed();
    wait (!directed_fetch && !directed_retire && !directed_flush);
    @(posedge clk);
  endtask

  task automatic fetch_block(bit [42:0] address, bit [7:0] mask, output bonito_bpu_block block);
    int waited;
    waited = 0;
    while (!model.fetch_ready && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    directed_fetch = 1;
    directed_address = address;
    directed_mask = mask;
    apply_directed();
    block = model.accepted_block;
    if (block == null)
      fail($sformatf("directed request of 0x%011h not accepted", address));
  endtask

  task automatic wait_prediction(bonito_bpu_block block);
    while (model.cycle <= block.accepted + 5)
      wait_cycles(1);
  endtask

  task automatic retire_block(bonito_bpu_block block, bit [3:0] slots, bit [3:0] taken);
    wait_prediction(block);
    retire_now(block.id, slots, taken);
    apply_directed();
    if (model.retired_block != block)
      fail($sformatf("directed retirement of qid %0d not legal", block.id));
  endtask

  // pattern direction of a slot of a block for a given history, from the counters as they stand
  function automatic bit counter_direction(bonito_bpu_block block, int slot, bit [9:0] history);
    bit [1:0] counter;
    counter = model.pattern[slot][bonito_bpu_model::pattern_index(block.tag, history)];
    return counter[1];
  endfunction

  // The expected history must select a direction that the history of the fault would not, or the check proves nothing.
  task automatic expect_direction(bonito_bpu_block block, int slot, bit [9:0] history, bit [9:0] wrong_history, string text);
    bit expected;
    expected = counter_direction(block, slot, history);
    if (expected == counter_direction(block, slot, wrong_history))
      fail($sformatf("%s: histories %03h and %03h select one direction", text, history, wrong_history));
    wait_prediction(block);
    if (seen_taken[block.id][slot] !== expected)
      fail($sformatf("%s: slot %0d of qid %0d predicted %0d, expected %0d from history %03h (%03h gives %0d)",
                     text, slot, block.id, seen_taken[block.id][slot], expected, history, wrong_history, !expected));
  endtask

  // copies fetched and retired one at a time, with outcome bit w of each slot's pattern in copy w
  task automatic warm(bit [42:0] address, bit [7:0] mask, int count, bit [3:0] slots, bit [15:0] outcomes [4]);
    for (int w = 0; w < count; w++) begin
      bonito_bpu_block block;
      bit [3:0] taken;
      for (int k = 0; k < 4; k++)
        taken[k] = outcomes[k][w % 16];
      fetch_block(address, mask, block);
      retire_block(block, slots, taken);
      wait_cycles(4);
    end
  endtask

  function automatic int next_id();
    return (model.last_id < 0) ? 0 : (model.last_id + 1) % QUEUE_DEPTH;
  endfunction

  task automatic advance_to(int id);
    bonito_bpu_block block;
    while (next_id() != id) begin
      fetch_block(address_for(32'h0077_8803), 8'h00, block);
      retire_block(block, 0, 0);
    end
  endtask

  task automatic directed_start(bit [2:0] control);
    fetch_mode = 0;
    bu_enabled = 1;
    wait_idle();
    bu_enabled = 0;
    register_write(10'h003, 3);
    register_write(10'h001, control);
  endtask

  // slot 0 behind slot 1 predicted and resolved taken, in a copy from the queue and in the trained row
  task automatic behind_taken_slot();
    bit [42:0] address;
    bonito_bpu_block first, second, later;
    directed_start(3'b101);
    address = address_for(32'h0012_3401);
    warm(address, 8'h11, 14, 4'b0011, '{16'hffff, 16'hffff, 16'h0, 16'h0});
    if (model.history_table[8'h01][0] != 10'h3ff || model.history_table[8'h01][1] != 10'h3ff)
      fail("slot behind a taken slot: histories not all ones after the warm-up");
    fetch_block(address, 8'h11, first);
    fetch_block(address, 8'h11, second);
    expect_direction(second, 0, 10'h3fe, 10'h3ff, "copy behind a taken slot");
    if (seen_taken[first.id] !== 4'b0011)
      fail($sformatf("slot behind a taken slot: first copy predicted %04b, expected 0011", seen_taken[first.id]));
    retire_block(first, 4'b0010, 4'b0010);
    retire_block(second, 4'b0010, 4'b0010);
    wait_cycles(6);
    fetch_block(address, 8'h11, later);
    expect_direction(later, 0, 10'h3fc, 10'h3ff, "trained row behind a taken slot");
    retire_block(later, 4'b0010, 4'b0010);

    // The loop of slot 0 exits every fourth time, and learns with prediction off so that its first exit misses.
    // Two more iterations leave the retired count at 2, one short of the exit, so that a count stepped behind the
    // corrected slot 1 would predict the exit.
    register_write(10'h001, 3'b110);
    address = address_for(32'h0033_4409);
    warm(address, 8'h11, 68, 4'b0011, '{16'h8888, 16'h0, 16'h0, 16'h0});
    register_write(10'h001, 3'b111);
    warm(address, 8'h11, 2, 4'b0011, '{16'h0, 16'h0, 16'h0, 16'h0});
    if (!model.loop_table[0][9].valid || model.loop_table[0][9].confidence != 15 || model.loop_table[0][9].trip != 4 ||
        model.count_now[0][9] != 2)
      fail("count behind a taken slot: loop of slot 0 not confident with a trip count of 4");
    fetch_block(address, 8'h11, first);
    wait_prediction(first);
    wait_cycles(1);
    flush_now(first.id, 1, 1, 1, 4'b0011);
    apply_directed();
    fetch_block(address, 8'h11, second);
    wait_prediction(second);
    if (seen_loop[second.id][0] !== 1'b1 || seen_taken[second.id][0] !== 1'b0)
      fail($sformatf("count behind a taken slot: slot 0 of qid %0d predicted %0d (loop %0d), expected 0 from the held count 2",
                     second.id, seen_taken[second.id][0], seen_loop[second.id][0]));
    retire_block(first, 4'b0010, 4'b0010);
    retire_block(second, 4'b0011, 4'b0000);
    wait_idle();
    register_write(10'h001, 3'b111);
    expect_error(0, "copies behind a taken slot");
  endtask

  // block 20 redirected after its last slot with blocks 21 to 25 in flight: the queue fills until it is flushed
  task automatic redirect_without_correction();
    bit [42:0] address;
    bonito_bpu_block redirected, copy;
    bonito_bpu_program_block filler [$];
    int low;
    directed_start(3'b101);
    address = address_for(32'h0055_6602);
    warm(address, 8'h11, 20, 4'b0011, '{16'hffff, 16'haaaa, 16'h0, 16'h0});
    advance_to(20);
    fetch_block(address, 8'h11, redirected);
    filler.push_back(program_of(address_for(32'h0077_8803), 8'h00));
    rotate(filler);
    fetch_mode = 1;
    wait_cycles(100);
    low = 0;
    for (int i = 0; i < 200; i++) begin
      wait_cycles(1);
      if (fetch_ready === 1'b0)
        low++;
    end
    if (low != 200)
      fail($sformatf("redirect without a flush: fetch_ready high in %0d of 200 cycles with the queue full", 200 - low));
    fetch_mode = 0;
    ordered = 0;
    wait_cycles(1);
    if (seen_taken[redirected.id] !== 4'b0001)
      fail($sformatf("redirected block predicted %04b, expected 0001", seen_taken[redirected.id]));

    // names slot 0 not taken, but corrects no direction
    flush_now(redirected.id, 0, 0, 0, 4'b0011);
    apply_directed();
    if (!model.flush_legal)
      fail("redirect of block 20 not legal");
    fetch_block(address, 8'h11, copy);
    if (copy.id != 21)
      fail($sformatf("request after the redirect of block 20 got qid %0d", copy.id));
    expect_direction(copy, 0, 10'h3ff, 10'h3fe, "copy after a redirect that corrects no direction");
    expect_direction(copy, 1, 10'h2aa, 10'h155, "copy after a redirect that corrects no direction");
    retire_block(redirected, 4'b0011, 4'b0001);
    retire_block(copy, 4'b0011, 4'b0001);
    wait_cycles(6);
    if (fetch_ready !== 1'b1)
      fail("fetch_ready low after the redirect was flushed");

    // Every queue ID: a flush that corrects the block behind, then redirects that correct nothing, naming each slot.
    // The source predicts 0 in every slot from history 155, so a direction set by any of these flushes shows as a 1
    // in the copy's history.
    // The source is then flushed to no slot and retired, which leaves its history row as it was.
    address = address_for(32'h00a5_0f07);
    warm(address, 8'h0f, 20, 4'hf, '{16'haaaa, 16'haaaa, 16'haaaa, 16'haaaa});
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      bonito_bpu_block behind;
      fetch_block(address, 8'h0f, redirected);
      fetch_block(address_for(32'h0077_8803), 8'h00, behind);
      wait_prediction(behind);
      flush_now(behind.id, i % 4, 1, 1, 4'b0000);
      apply_directed();
      for (int slot = 0; slot < 4; slot++) begin
        flush_now(redirected.id, slot, 1, 0, 4'hf);
        apply_directed();
      end
      fetch_block(address, 8'h0f, copy);
      for (int k = 0; k < 4; k++)
        expect_direction(copy, k, 10'h2aa, 10'h2ab, $sformatf("copy of qid %0d after flushes that correct no direction of it", redirected.id));
      flush_now(redirected.id, 0, 0, 0, 4'b0000);
      apply_directed();
      retire_block(redirected, 4'hf, 4'h0);
      wait_cycles(4);
    end
    if (model.history_table[8'h07][0] != 10'h155)
      fail("history row of the flush sweep changed");

    register_write(10'h001, 3'b111);
    expect_error(0, "a redirect that corrects no direction");
  endtask

  // branch 1 mispredicted taken, the block fetched again from instruction 2 with only branch 4
  task automatic block_entered_again();
    bit [42:0] address;
    bonito_bpu_block block, again, later;
    directed_start(3'b101);

    // slot 1 (instruction 1) always taken, slot 0 (instruction 4) alternating and last not taken
    address = address_for(32'h00bb_cc05);
    warm(address, 8'h12, 20, 4'b0011, '{16'h5555, 16'hffff, 16'h0, 16'h0});
    fetch_block(address, 8'h12, block);
    wait_prediction(block);
    if (seen_taken[block.id] !== 4'b0011)
      fail($sformatf("block entered again: first prediction %04b, expected 0011", seen_taken[block.id]));
    wait_cycles(1);
    flush_now(block.id, 1, 0, 1, 4'b0010);
    apply_directed();
    fetch_block(address, 8'h10, again);
    expect_direction(again, 0, 10'h2aa, 10'h155, "branch 4 fetched again");
    retire_block(block, 4'b0011, 4'b0000);
    retire_block(again, 4'b0001, 4'b0000);
    wait_cycles(6);
    fetch_block(address, 8'h12, later);
    expect_direction(later, 0, 10'h154, 10'h2aa, "branch 4 recorded once");
    retire_block(later, 4'b0011, 4'b0011);

    // the flush and the retirement in one cycle, with the executed bit of the dropped slot set
    address = address_for(32'h00bd_ce06);
    warm(address, 8'h12, 20, 4'b0011, '{16'h5555, 16'hffff, 16'h0, 16'h0});
    fetch_block(address, 8'h12, block);
    wait_prediction(block);
    wait_cycles(1);
    flush_now(block.id, 1, 0, 1, 4'b0010);
    retire_now(block.id, 4'b0011, 4'b0001);
    apply_directed();
    if (model.retired_block != block || !model.flush_legal)
      fail("flush and retirement of one block in one cycle not both legal");
    wait_cycles(6);
    fetch_block(address, 8'h12, later);
    expect_direction(later, 0, 10'h2aa, 10'h155, "slot dropped by a flush in the cycle of the retirement");
    retire_block(later, 4'b0011, 4'b0011);
    wait_idle();
    register_write(10'h001, 3'b111);
    expect_error(0, "a block entered again");
  endtask

  // retire pointer 8 and tail 20: flushes of blocks 10 and 15 in consecutive cycles, in both orders
  task automatic consecutive_flushes();
    bit [42:0] address;
    bonito_bpu_block blocks [$];
    bonito_bpu_block block;
    bit [31:0] flushes;
    directed_start(3'b111);
    address = address_for(32'h0099_aa04);
    advance_to(8);
    for (int order = 0; order < 2; order++) begin
      int pointer;
      blocks.delete();
      for (int i = 0; i < 13; i++) begin
        fetch_block(address, 8'h01, block);
        blocks.push_back(block);
      end
      pointer = blocks[0].id;
      wait_prediction(blocks[12]);
      wait_cycles(1);
      flushes = model.flushes;
      flush_now(blocks[order == 0 ? 2 : 7].id);
      apply_directed();
      flush_now(blocks[order == 0 ? 7 : 2].id);
      apply_directed();
      fetch_block(address, 8'h01, block);
      if (block.id != (pointer + 3) % QUEUE_DEPTH)
        fail($sformatf("request after flushes of qid %0d and %0d got qid %0d", blocks[2].id, blocks[7].id, block.id));
      wait_prediction(block);
      if (seen_at[block.id] != block.accepted + 5)
        fail($sformatf("qid %0d not presented after the flushes", block.id));
      if (model.flushes - flushes != ((order == 0) ? 1 : 2))
        fail("legal flushes in consecutive cycles miscounted by the model");
      expect_error((order == 0) ? 2 : 0, $sformatf("flushes of qid %0d and %0d in consecutive cycles",
                                                 blocks[order == 0 ? 2 : 7].id, blocks[order == 0 ? 7 : 2].id));
      expect_register(10'h005, model.flushes);
      for (int i = 0; i < 3; i++)
        retire_block(blocks[i], 1, 1);
      retire_block(block, 1, 1);
      wait_cycles(5);
      expect_error(0, "retirements after consecutive flushes");
      expect_register(10'h007, model.trainings);
    end
  endtask

  // one read driven at the falling edges of reg_clk
  task automatic hand_read(bit [9:0] address, output bit [31:0] value, output bit acked);
    int waited;
    reg_addr = address;
    reg_write = 0;
    reg_wdata = 0;
    reg_req = 1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 64);
    acked = reg_ack === 1'b1;
    value = reg_rdata;
    reg_req = 0;
  endtask

  function automatic bit [31:0] hand_value(bit [9:0] address);
    return (address == 0) ? BLOCK_ID : (address == 1) ? {29'b0, model.control} : 0;
  endfunction

  task automatic wait_ack_low();
    int waited;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 64) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0)
      fail("reg_ack did not fall");
  endtask

  // reg_rst_n of one to three cycles at each point of a read, with a new read raised as it rises. The points are 1
  // to 3 cycles into the read, 4 as reg_ack rises, 5 as reg_req falls, and 0 and 6 after reg_ack falls.
  task automatic reset_between_reads();
    bit [9:0] addresses [3] = '{10'h000, 10'h001, 10'h3ff};
    bit [31:0] value;
    bit acked;
    for (int length = 1; length <= 3; length++)
      for (int point = 0; point < 7; point++) begin
        bit [9:0] first;
        bit [9:0] second;
        first = addresses[(length + point) % 3];
        second = addresses[(length + point + 1) % 3];
        @(negedge reg_clk);
        if (point >= 1 && point <= 3) begin
          reg_addr = first;
          reg_req = 1;
          repeat (point) @(negedge reg_clk);
          if (reg_ack !== 1'b0)
            fail($sformatf("reg_ack %0d cycles into a read", point));
        end else begin
          hand_read(first, value, acked);
          if (!acked || value !== hand_value(first))
            fail($sformatf("read of 0x%03h: acknowledged %0d with 0x%08h", first, acked, value));
          if (point == 4)
            reg_req = 1;
          else if (point == 5)
            @(negedge reg_clk);
          else begin
            wait_ack_low();
            if (point == 6)
              @(negedge reg_clk);
          end
        end
        reg_req = 0;
        reg_rst_n = 0;
        repeat (length) @(negedge reg_clk);
        reg_rst_n = 1;
        hand_read(second, value, acked);
        if (!acked || value !== hand_value(second))
          fail($sformatf("read of 0x%03h raised as a %0d-cycle reg_rst_n at point %0d ends: acknowledged %0d with 0x%08h, expected 0x%08h",
                         second, length, point, acked, value, hand_value(second)));
        wait_ack_low();
        repeat (4) @(negedge reg_clk);
      end
    expect_register(10'h000, BLOCK_ID);
  endtask

  // In every slot and row, B and C miss and A hits twice in the entry of A at age 0, all with one generation. B retires
  // first and replaces the entry, so C's miss and A's hits are stale and must train nothing.
  function automatic bit [42:0] role_address(int role, int row);
    return address_for({24'h5a3c96, 2'(role), 1'b0, 5'(row)});
  endfunction

  task automatic stale_generation_miss();
    bonito_bpu_block block;
    bonito_bpu_block group [$];
    bit [3:0] missing;
    bit [42:0] owner;
    int stale_misses;
    int stale_hits;

    // Prediction is off until the last lookups, so that every taken outcome of a block without an entry misses. The
    // rows share pattern counters, which would otherwise predict those outcomes.
    directed_start(3'b110);
    rst_n_next = 0;
    wait_cycles(4);
    rst_n_next = 1;
    wait_clear();
    register_write(10'h001, 3'b110);

    // A (role 0) confident with a trip count of 2 in every slot, then aged to 0 by misses of X (role 1). A's first
    // taken outcome allocates the entry, the second sets the trip count, and each later one adds 1 to the confidence.
    for (int round = 0; round < 34; round++)
      for (int first = 0; first < 32; first += 16) begin
        group.delete();
        for (int row = first; row < first + 16; row++) begin
          fetch_block(role_address(0, row), 8'h0f, block);
          group.push_back(block);
        end
        foreach (group[i])
          retire_block(group[i], 4'hf, (round % 2 == 1) ? 4'hf : 4'h0);
        wait_cycles(4);
      end
    for (int round = 0; round < 15; round++)
      for (int first = 0; first < 32; first += 16) begin
        group.delete();
        for (int row = first; row < first + 16; row++) begin
          fetch_block(role_address(1, row), 8'h0f, block);
          group.push_back(block);
        end
        foreach (group[i])
          retire_block(group[i], 4'hf, ~group[i].presented);
        wait_cycles(4);
      end
    missing = 0;
    for (int row = 0; row < 32; row++) begin
      owner = role_address(0, row);
      for (int k = 0; k < 4; k++)
        if (!model.loop_table[k][row].valid || model.loop_table[k][row].confidence != 15 || model.loop_table[k][row].age != 0 ||
            model.loop_table[k][row].tag != owner[31:6] || model.loop_table[k][row].trip != 2)
          missing[k] = 1;
    end
    if (missing != 0)
      fail($sformatf("stale generation: entries of A not confident at age 0 in slots %04b", missing));

    // B (role 2), C (role 3) and two copies of A in flight, eight rows at a time. A's first copy retires an iteration
    // and its second an exit, which would make A's entry confident again if either stale hit trained it.
    stale_misses = model.stale_misses;
    stale_hits = model.stale_hits;
    for (int first = 0; first < 32; first += 8) begin
      group.delete();
      for (int copy = 0; copy < 4; copy++)
        for (int row = first; row < first + 8; row++) begin
          int role;
          role = (copy < 2) ? copy + 2 : 0;
          fetch_block(role_address(role, row), 8'h0f, block);
          group.push_back(block);
          if (block.hit != ((role == 0) ? 4'hf : 4'h0) || block.generation != group[row - first].generation)
            fail($sformatf("stale generation: row %0d role %0d read hits %04b generations %04b", row, role, block.hit, block.generation));
        end
      foreach (group[i])
        retire_block(group[i], 4'hf, (i < 16) ? ~group[i].presented : (i < 24) ? 4'h0 : 4'hf);
    end
    wait_cycles(6);
    if (model.stale_misses - stale_misses != 128 || model.stale_hits - stale_hits != 256)
      fail($sformatf("stale generation: %0d stale misses and %0d stale hits, expected 128 and 256",
                     model.stale_misses - stale_misses, model.stale_hits - stale_hits));

    // A must miss in the entry that B now holds
    register_write(10'h001, 3'b111);
    for (int row = 0; row < 32; row++) begin
      fetch_block(role_address(0, row), 8'h0f, block);
      wait_prediction(block);
      if (seen_loop[block.id] !== 4'b0000)
        fail($sformatf("A of row %0d looked up after B replaced its entries: pred_loop %04b, expected 0000", row, seen_loop[block.id]));
      retire_block(block, 4'hf, 4'hf);
    end
    wait_idle();
    expect_error(0, "stale generations");
  endtask

  // random mixes
  task automatic test_random();
    int phases;
    start_bench();
    for (int i = 0; i < 24; i++) begin
      bonito_bpu_program_block block;
      bit [31:0] tag;
      bit [7:0] mask;
      int period;
      bit [15:0] pattern;
      tag = random.next();
      // shared rows
      if (i % 4 == 1) begin
        bit [31:0] previous;
        previous = bonito_bpu_model::block_tag(working_set[i - 1].address);
        tag[7:0] = previous[7:0];
      end
      if (i % 6 == 2)
        tag[4:0] = 5'd7;
      case (random.below(6))
        0: mask = 0;
        1: mask = 8'hff;
        2: mask = random.next() | 8'h81;
        default: mask = random.next();
      endcase
      block = add_block(tag, mask, (i % 3 == 0) ? random.next() : 0);
      for (int k = 0; k < 4; k++) begin
        case (random.below(5))
          0: block.set(k, NEVER);
          1: block.set(k, ALWAYS);
          2: block.set(k, LOOP, 2 + random.below(24));
          3: block.set(k, RANDOM, random.below(100));
          // Each draw is a statement of its own, because simulators evaluate call arguments in different orders.
          4: begin
            pattern = random.next();
            period = 2 + random.below(6);
            block.set(k, PERIODIC, period, pattern);
          end
        endcase
      end
    end
    bu_enabled = 1;
    bu_flush_wait = 4;
    bu_illegal_percent = 1;
    bu_redirect_percent = 3;
    bu_arbitrary_percent = 10;
    fork
      begin
        bonito_bpu_program_block contrary;
        bonito_bpu_program_block stalled [$];
        phases = 12;
        for (int phase = 0; phase < phases; phase++) begin
          fetch_mode = random.chance(60) ? 1 : 2;
          fetch_percent = 30 + random.below(70);
          bu_retire_percent = random.chance(30) ? 10 + random.below(40) : 100;
          bu_same_cycle_percent = random.below(100);
          bu_retire_gap = 1 + random.below(3);
          repeat_percent = random.below(50);
          wait_cycles(400 + random.below(400));
        end

        // A mix with many mispredictions keeps the queue low, and one with none gives no flush while it is full.
        // The run therefore ends with retirement nearly stalled, first on the mix and then on a block that is
        // mispredicted at every lookup.
        fetch_mode = 1;
        bu_retire_percent = 5;
        wait_cycles(300);
        contrary = add_block(32'h3c3c_5a01, 8'h01);
        contrary.set(0, CONTRARY);
        stalled.push_back(contrary);
        rotate(stalled);
        wait_cycles(300);
        ordered = 0;
      end
      begin
        bit [31:0] value;
        for (int i = 0; i < 30; i++) begin
          register_read(random.below(9), value);
          repeat (random.below(20)) @(negedge reg_clk);
        end
      end
    join
    bu_illegal_percent = 0;
    bu_arbitrary_percent = 0;
    bu_retire_percent = 100;
    retire_all();
    for (int a = 0; a < 8; a++)
      expect_register(a, model.read_register(a));
    $display("random: fetch_ready low %0d cycles, %0d flushes near full, %0d zero masks, %0d wide masks, %0d high addresses, %0d history aliases, %0d loop aliases, %0d blocks requested again",
             ready_low_cycles, flushes_while_full, zero_masks, wide_masks, high_addresses, model.history_aliases, model.loop_aliases, resumed);
    goal(ready_low_cycles > 50, "queue full with fetch_ready low");
    goal(flushes_while_full > 0, "flushes with the queue nearly full");
    goal(zero_masks > 0 && wide_masks > 0, "masks with no branch and with more than four");
    goal(high_addresses > 0, "addresses above bit 31");
    goal(resumed > 0, "blocks requested again after a redirect inside them");
    goal(model.history_aliases > 0 && model.loop_aliases > 0, "history and loop rows shared by other tags");
  endtask

  always @(posedge clk)
    if (errors >= 50)
      finish_bench();

  // watchdog
  initial begin
    #200us;
    $display("watchdog expired in test %s", test_name);
    fail("watchdog");
    finish_bench();
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    model = new(QUEUE_DEPTH);
    random = new(seed);
    held = null;
    case (test_name)
      "workload":       test_workload();
      "flush_phases":   test_flush_phases();
      "loop_learn":     test_loop_learn();
      "one_block_loop": test_one_block_loop();
      "loop_replace":   test_loop_replace();
      "retire_flush":   test_retire_flush();
      "core_reset":     test_core_reset();
      "reg_reset":      test_reg_reset();
      "registers":      test_registers();
      "tables":         test_tables();
      "random":         test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(10);
    finish_bench();
  end

endmodule
