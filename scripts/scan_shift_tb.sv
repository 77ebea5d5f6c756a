`timescale 1ns/1ps

module scan_shift_tb;
  `include "chains.svh"

  localparam real PERIOD = 10.0;
  localparam int PATTERN = 96;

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
  logic        scan_en = 1;
  logic [7:0]  scan_in = 'x;
  wire  [7:0]  scan_out;

  bonito_bpu dut (.*);

  // Both clocks shift in phase, as the tester drives them.
  always #(PERIOD / 2) clk = !clk;
  always #(PERIOD / 2) reg_clk = !reg_clk;

  function automatic int longest();
    longest = 0;
    foreach (LENGTH[chain])
      if (LENGTH[chain] > longest)
        longest = LENGTH[chain];
  endfunction

  // One LFSR per chain, each from its own seed. Bit n of chain c is sent[c][n].
  bit   [15:0] lfsr [CHAINS];
  bit          sent [CHAINS][$];
  int          first_known [CHAINS];
  int          matched [CHAINS];
  int          mismatched [CHAINS];
  int          failures = 0;

  initial begin
    int cycles;
    cycles = longest() + PATTERN;
    foreach (lfsr[chain]) begin
      lfsr[chain] = 16'hace1 ^ (16'(chain) * 16'h1357);
      first_known[chain] = -1;
    end

    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);

      // scan_out after `cycle` edges must be unknown until the chain has filled
      foreach (LENGTH[chain]) begin
        logic seen;
        seen = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(seen))
          first_known[chain] = cycle;
        if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + PATTERN) begin
          if (seen === (sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain]))
            matched[chain]++;
          else
            mismatched[chain]++;
        end
      end

      foreach (lfsr[chain]) begin
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        sent[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
      end
    end

    foreach (LENGTH[chain]) begin
      bit ok;
      ok = mismatched[chain] == 0 && matched[chain] == PATTERN && first_known[chain] == LENGTH[chain];
      if (!ok)
        failures++;
      $display("%s  chain %0d  %0d flops, known after %0d shifts, %0d of %0d bits match%s",
               ok ? "pass" : "FAIL", chain, LENGTH[chain], first_known[chain], matched[chain], PATTERN,
               INVERT[chain] ? " (inverted)" : "");
    end
    $display("FIGURE scan_shift_cycles %0d", cycles);
    if (failures > 0)
      $error("scan-shift: %0d of %0d chains failed", failures, CHAINS);
    else
      $display("scan-shift: PASS, %0d chains", CHAINS);
    $finish;
  end

  initial begin
    #(PERIOD * (longest() + PATTERN + 20));
    $error("scan-shift: timed out");
    $finish;
  end

endmodule
