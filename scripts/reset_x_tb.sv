`timescale 1ns/1ps

module reset_x_tb;
  localparam real CLK_PERIOD = 1.0667;
  localparam real REG_CLK_PERIOD = 5.0;
  localparam int RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int CLEAR_LIMIT = 400;
  localparam int MIXED_CYCLES = 300;
  localparam int LOOP_ITERATIONS = 600;

  logic        clk = 0;
  logic        reg_clk = 0;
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

  bonito_bpu dut (.*);

  always #(CLK_PERIOD / 2) clk = !clk;

  // Start the register clock off the core clock's edges, as an unrelated source would be.
  initial begin
    #0.37;
    forever #(REG_CLK_PERIOD / 2) reg_clk = !reg_clk;
  end

  // output checks, from the second edge of each reset on
  int core_checked = 0;
  int core_unknown = 0;
  int register_checked = 0;
  int register_unknown = 0;
  bit core_armed = 0;
  bit register_armed = 0;
  bit done = 0;

  always @(negedge clk) begin
    if (core_armed && !done) begin
      core_checked++;
      if ($isunknown({fetch_ready, pred_valid, pred_qid, pred_taken, pred_slots, pred_loop, scan_out})) begin
        core_unknown++;
        if (core_unknown <= 5)
          $display("FAIL  at %0.1f ns  fetch_ready %b pred_valid %b pred_qid %b pred_taken %b pred_slots %b pred_loop %b scan_out %b",
                   $realtime, fetch_ready, pred_valid, pred_qid, pred_taken, pred_slots, pred_loop, scan_out);
      end
    end
  end

  always @(negedge reg_clk) begin
    if (register_armed && !done) begin
      register_checked++;
      if ($isunknown({reg_ack, reg_rdata})) begin
        register_unknown++;
        if (register_unknown <= 5)
          $display("FAIL  at %0.1f ns  reg_ack %b reg_rdata %h", $realtime, reg_ack, reg_rdata);
      end
    end
  end

  // resets
  initial begin
    repeat (2) @(posedge clk);
    core_armed = 1;
    repeat (RESET_CYCLES - 2) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
  end

  initial begin
    repeat (2) @(posedge reg_clk);
    register_armed = 1;
    repeat (REG_RESET_CYCLES - 2) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1;
  end

  // Mixed lookups of two blocks retired in order, then a loop of 20 fetched one
  // copy at a time. A lookup that finds no copy in flight takes the retired loop
  // count, so the loop counters behind their clock gates steer the predictions.
  int          clear_cycles = 0;
  bit          cleared = 0;
  bit   [5:0]  pending_qid [$];
  bit   [3:0]  pending_slots [$];
  int          lookups = 0;
  int          retirements = 0;
  int          loop_overrides = 0;
  bit          traffic_done = 0;

  task automatic cycle_end();
    @(posedge clk);
    if (fetch_valid && fetch_ready === 1'b1)
      lookups++;
    if (pred_valid === 1'b1) begin
      pending_qid.push_back(pred_qid);
      pending_slots.push_back(pred_slots);
      if (pred_loop !== 4'b0000)
        loop_overrides++;
    end
    @(negedge clk);
    fetch_valid = 0;
    retire_valid = 0;
  endtask

  task automatic retire_oldest(bit [3:0] taken);
    retire_valid = 1;
    retire_qid = pending_qid.pop_front();
    retire_slots = pending_slots.pop_front();
    retire_taken = taken;
    retirements++;
  endtask

  initial begin
    wait (rst_n);
    while (fetch_ready !== 1'b1 && clear_cycles < CLEAR_LIMIT) begin
      @(negedge clk);
      clear_cycles++;
    end
    cleared = fetch_ready === 1'b1;

    for (int cycle = 0; cycle < MIXED_CYCLES; cycle++) begin
      fetch_valid = cycle % 3 == 0;
      fetch_addr = (cycle % 6 == 0) ? 43'h0_1234_5678 : 43'h2_4680_0ac0;
      fetch_mask = (cycle % 6 == 0) ? 8'h05 : 8'h81;
      if (pending_qid.size() > 2)
        retire_oldest((retirements % 5 == 4) ? 4'b0000 : 4'b0011);
      cycle_end();
    end
    while (pending_qid.size() > 0 || fetch_ready !== 1'b1) begin
      if (pending_qid.size() > 0)
        retire_oldest(4'b0000);
      cycle_end();
    end

    for (int iteration = 0; iteration < LOOP_ITERATIONS; iteration++) begin
      int waited;
      fetch_valid = 1;
      fetch_addr = 43'h5_1357_9bd0;
      fetch_mask = 8'h01;
      cycle_end();
      waited = 0;
      while (pending_qid.size() == 0 && waited < 20) begin
        cycle_end();
        waited++;
      end
      if (pending_qid.size() == 0)
        break;
      cycle_end();
      retire_oldest((iteration % 20 == 19) ? 4'b0000 : 4'b0001);
      repeat (6) cycle_end();
    end
    traffic_done = 1;
  end

  // register reads of every defined address and one write
  bit [31:0] read_value [8];
  int        accesses = 0;

  task automatic access(bit write, bit [9:0] address, bit [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 64) begin
      @(negedge reg_clk);
      waited++;
    end
    if (address < 8)
      read_value[address] = reg_rdata;
    reg_req = 0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 64) begin
      @(negedge reg_clk);
      waited++;
    end
    accesses++;
  endtask

  initial begin
    wait (reg_rst_n && rst_n);
    for (int address = 0; address < 8; address++)
      access(0, 10'(address), 0);
    access(1, 10'h001, 32'h7);
    wait (cleared || clear_cycles >= CLEAR_LIMIT);
    repeat (40) @(negedge reg_clk);
    for (int address = 0; address < 8; address++)
      access(0, 10'(address), 0);
  end

  initial begin
    wait (rst_n);
    wait (traffic_done || (clear_cycles >= CLEAR_LIMIT && !cleared));
    repeat (20) @(posedge clk);
    done = 1;

    $display("%s  clear  fetch_ready rose %0d cycles after reset", cleared ? "pass" : "FAIL", clear_cycles);
    $display("%s  core outputs  %0d cycles checked, %0d with an unknown bit", core_unknown == 0 ? "pass" : "FAIL",
             core_checked, core_unknown);
    $display("%s  register outputs  %0d cycles checked, %0d with an unknown bit", register_unknown == 0 ? "pass" : "FAIL",
             register_checked, register_unknown);
    $display("%s  traffic  %0d lookups, %0d retirements, %0d predictions with a loop override, %0d register accesses",
             lookups > 0 && retirements > 0 && loop_overrides > 0 && accesses == 17 ? "pass" : "FAIL", lookups, retirements,
             loop_overrides, accesses);
    $display("FIGURE reset_x_unknown_cycles %0d", core_unknown + register_unknown);
    if (!cleared || core_unknown > 0 || register_unknown > 0 || lookups == 0 || retirements == 0 || loop_overrides == 0 ||
        accesses != 17)
      $error("reset-x: FAIL");
    else
      $display("reset-x: PASS");
    $finish;
  end

  initial begin
    #(CLK_PERIOD * (RESET_CYCLES + CLEAR_LIMIT + MIXED_CYCLES + 40 * LOOP_ITERATIONS));
    $error("reset-x: timed out");
    $finish;
  end

endmodule
