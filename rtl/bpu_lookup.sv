module bpu_lookup (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             predict_enable,
  input  logic             loop_enable,

  input  logic             fetch_valid,
  input  logic [42:0]      fetch_addr,
  input  logic [7:0]       fetch_mask,
  input  logic             fetch_ready,

  input  logic             squash,
  input  logic             flush_now,

  output logic             lookup_valid,
  output logic [31:0]      lookup_tag,

  output logic [1:0]       history_read_enable,
  output logic [6:0]       history_read_row,
  input  logic [63:0]      history_data0,
  input  logic [63:0]      history_data1,

  output logic             loop_read_enable,
  output logic [4:0]       loop_read_row,
  input  logic [3:0][45:0] loop_data,

  input  logic [5:0]       lookup_id,
  input  logic             queue_hit,
  input  logic [3:0][9:0]  queue_history,
  input  logic [3:0][9:0]  queue_count,
  input  logic [3:0]       queue_direction,
  input  logic [3:0]       queue_active,
  input  logic [3:0]       queue_exit,

  output logic [4:0]       counter_row,
  input  logic [3:0][9:0]  retired_count,
  input  logic [3:0]       retired_generation,

  output logic             pattern_read_enable,
  output logic [3:0][6:0]  pattern_read_row,
  input  logic [3:0][63:0] pattern_data,

  output logic             entry_write,
  output logic [5:0]       entry_id,
  output logic [31:0]      entry_tag,
  output logic [3:0][9:0]  entry_history,
  output logic [3:0][9:0]  entry_count,
  output logic [3:0]       entry_direction,
  output logic [3:0]       entry_active,
  output logic [3:0]       entry_exit,
  output logic [3:0][3:0]  entry_age,
  output logic [3:0]       entry_generation,
  output logic [63:0]      index_write_data,
  output logic [63:0]      checkpoint_write_data,

  output logic             pred_valid,
  output logic [5:0]       pred_qid,
  output logic [3:0]       pred_taken,
  output logic [3:0]       pred_slots,
  output logic [3:0]       pred_loop
);

  function automatic logic [9:0] saturate_increment(input logic [9:0] value);
    saturate_increment = (value == 10'd1023) ? value : value + 10'd1;
  endfunction

  function automatic logic reaches(input logic [9:0] count, input logic [9:0] trip);
    reaches = ({1'b0, count} + 11'd1) == {1'b0, trip};
  endfunction

  // request port
  logic        accepted;
  logic [31:0] request_tag;
  logic [3:0]  request_active;
  logic [3:0]  branch_count;

  assign accepted = fetch_valid && fetch_ready && rst_n;
  assign request_tag = fetch_addr[31:0] ^ {21'd0, fetch_addr[42:32]};

  always_comb begin
    branch_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      branch_count = branch_count + {3'd0, fetch_mask[i]};
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      request_active[k] = branch_count > 4'(k);
    end
  end

  // stage valid bits
  logic f1_valid;
  logic f2_valid;
  logic f3_valid;
  logic f4_valid;
  logic f5_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
      f3_valid <= 1'b0;
      f4_valid <= 1'b0;
      f5_valid <= 1'b0;
    end else begin
      f1_valid <= accepted;
      f2_valid <= f1_valid && !squash;
      f3_valid <= f2_valid && !squash;
      f4_valid <= f3_valid && !squash;
      f5_valid <= f4_valid && !squash;
    end
  end

  // stage clock gates
  logic f1_clk;
  logic f2_clk;
  logic f3_clk;
  logic f4_clk;
  logic f5_clk;

  bpu_clock_gate u_f1_gate (
    .clk         (clk),
    .enable      (fetch_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (f1_clk)
  );

  bpu_clock_gate u_f2_gate (
    .clk         (clk),
    .enable      (f1_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (f2_clk)
  );

  bpu_clock_gate u_f3_gate (
    .clk         (clk),
    .enable      (f2_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (f3_clk)
  );

  bpu_clock_gate u_f4_gate (
    .clk         (clk),
    .enable      (f3_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (f4_clk)
  );

  bpu_clock_gate u_f5_gate (
    .clk         (clk),
    .enable      (f4_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (f5_clk)
  );

  // F1 request register
  logic [31:0] f1_tag;
  logic [3:0]  f1_active;

  always_ff @(posedge f1_clk) begin
    f1_tag <= request_tag;
    f1_active <= request_active;
  end

  assign lookup_valid = f1_valid;
  assign lookup_tag = f1_tag;

  // F1 table reads
  assign history_read_enable = {f1_valid && f1_tag[0], f1_valid && !f1_tag[0]};
  assign history_read_row = f1_tag[7:1];
  assign loop_read_enable = f1_valid;
  assign loop_read_row = f1_tag[4:0];

  // F1 search of the pipeline, the queue is searched beside it
  logic [31:0] f2_tag;
  logic [31:0] f3_tag;
  logic [31:0] f4_tag;
  logic        f1_match_one;
  logic        f1_match_two;
  logic        f1_match_three;

  assign f1_match_one = f2_valid && (f2_tag == f1_tag);
  assign f1_match_two = f3_valid && (f3_tag == f1_tag);
  assign f1_match_three = f4_valid && (f4_tag == f1_tag);

  // F2 register
  logic [3:0] f2_active;
  logic [5:0] f2_id;
  logic       f2_match_one;
  logic       f2_match_two;
  logic       f2_match_three;

  always_ff @(posedge f2_clk) begin
    f2_tag <= f1_tag;
    f2_active <= f1_active;
    f2_id <= lookup_id;
    f2_match_one <= f1_match_one;
    f2_match_two <= f1_match_two;
    f2_match_three <= f1_match_three;
  end

  assign counter_row = f2_tag[4:0];

  // F2 history table row
  logic [63:0] history_row;
  logic        history_hit;

  assign history_row = f2_tag[0] ? history_data1 : history_data0;
  assign history_hit = history_row[63:40] == f2_tag[31:8];

  // F2 loop entries
  logic [3:0]       loop_hit;
  logic [3:0][9:0]  loop_trip;
  logic [3:0][3:0]  loop_confidence;
  logic [3:0][3:0]  loop_age;
  logic [3:0]       loop_exit;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      loop_hit[k] = loop_data[k][45] && (loop_data[k][44:19] == f2_tag[31:6]);
      loop_trip[k] = loop_data[k][18:9];
      loop_confidence[k] = loop_data[k][8:5];
      loop_age[k] = loop_data[k][4:1];
      loop_exit[k] = loop_data[k][0];
    end
  end

  // Histories and counts that wait for a direction still in flight are kept
  // as known bits plus flags naming the request one or two ahead whose
  // direction fills them in. F3 resolves the request two ahead and F4 the one
  // ahead, both from the F5 registers. A waiting count holds the count of the
  // request ahead, which leaves 0, that count + 1 or that count unchanged.
  logic [3:0]      f5_direction;
  logic [3:0]      f5_active;
  logic [3:0]      f5_exit;
  logic [3:0][9:0] f5_history;
  logic [3:0][9:0] f5_count;

  logic [3:0][9:0] f3_history;
  logic [3:0]      f3_bit1_two;
  logic [3:0]      f3_bit0_two;
  logic [3:0]      f3_bit0_one;
  logic [3:0]      f3_wait_one;
  logic [3:0]      f3_exit_one;
  logic [3:0]      f3_wait_two;
  logic [3:0]      f3_exit_two;
  logic [3:0][9:0] f3_count;
  logic [3:0]      f3_active;
  logic [3:0]      f3_exit;
  logic [3:0][9:0] f3_trip;

  logic [3:0][9:0] f4_history;
  logic [3:0]      f4_bit0_one;
  logic [3:0]      f4_wait_one;
  logic [3:0]      f4_exit_one;
  logic [3:0][9:0] f4_count;
  logic [3:0]      f4_active;
  logic [3:0]      f4_exit;

  // F5 path bits, taken after the registers so that the pattern loop keeps
  // only the column select between the macro and the direction register.
  // The F5 direction of an inactive slot is always 0, so it needs no mask.
  logic [3:0] f5_taken_above;
  logic [3:0] f5_on_path;
  logic [3:0] f5_path_bit;

  assign f5_taken_above = {1'b0, f5_direction[3], |f5_direction[3:2], |f5_direction[3:1]};
  assign f5_on_path = f5_active & ~f5_taken_above;
  assign f5_path_bit = f5_on_path & f5_direction;

  // F3 resolution, also used by the copy one behind
  // The increments and trip compares are taken before the path selects, so
  // that the F5 registers only drive the last muxes on their way to F4.
  logic [3:0][9:0] f3_history_resolved;
  logic [3:0]      f3_count_exit;
  logic [3:0]      f3_count_step;
  logic [3:0][9:0] f3_count_plus_one;
  logic [3:0][9:0] f3_count_plus_two;
  logic [3:0][9:0] f3_count_resolved;
  logic [3:0]      f3_trip_one;
  logic [3:0]      f3_trip_held;
  logic [3:0]      f3_trip_next;
  logic [3:0]      f3_loop_one;
  logic [3:0]      f3_loop_held;
  logic [3:0]      f3_loop_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      f3_history_resolved[k][9:2] = f3_history[k][9:2];
      f3_history_resolved[k][1] = f3_bit1_two[k] ? f5_path_bit[k] : f3_history[k][1];
      f3_history_resolved[k][0] = f3_bit0_two[k] ? f5_path_bit[k] : f3_history[k][0];
      f3_count_exit[k] = f3_wait_two[k] && f5_on_path[k] && (f5_direction[k] == f3_exit_two[k]);
      f3_count_step[k] = f3_wait_two[k] && f5_on_path[k] && (f5_direction[k] != f3_exit_two[k]);
      f3_count_plus_one[k] = saturate_increment(f3_count[k]);
      f3_count_plus_two[k] = saturate_increment(f3_count_plus_one[k]);
      f3_trip_one[k] = f3_trip[k] == 10'd1;
      if (f3_count_exit[k]) begin
        f3_count_resolved[k] = 10'd0;
        f3_trip_held[k] = f3_trip_one[k];
        f3_trip_next[k] = f3_trip[k] == 10'd2;
      end else if (f3_count_step[k]) begin
        f3_count_resolved[k] = f3_count_plus_one[k];
        f3_trip_held[k] = reaches(f3_count_plus_one[k], f3_trip[k]);
        f3_trip_next[k] = reaches(f3_count_plus_two[k], f3_trip[k]);
      end else begin
        f3_count_resolved[k] = f3_count[k];
        f3_trip_held[k] = reaches(f3_count[k], f3_trip[k]);
        f3_trip_next[k] = reaches(f3_count_plus_one[k], f3_trip[k]);
      end
      f3_loop_one[k] = f3_trip_one[k] ? f3_exit[k] : !f3_exit[k];
      f3_loop_held[k] = f3_trip_held[k] ? f3_exit[k] : !f3_exit[k];
      f3_loop_next[k] = f3_trip_next[k] ? f3_exit[k] : !f3_exit[k];
    end
  end

  // F4 resolution, also used by the copy two behind
  logic [3:0]      f4_count_exit;
  logic [3:0]      f4_count_step;
  logic [3:0][9:0] f4_history_final;
  logic [3:0][9:0] f4_count_final;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      f4_count_exit[k] = f4_wait_one[k] && f5_on_path[k] && (f5_direction[k] == f4_exit_one[k]);
      f4_count_step[k] = f4_wait_one[k] && f5_on_path[k] && (f5_direction[k] != f4_exit_one[k]);
      f4_history_final[k][9:1] = f4_history[k][9:1];
      f4_history_final[k][0] = f4_bit0_one[k] ? f5_path_bit[k] : f4_history[k][0];
      if (f4_count_exit[k]) begin
        f4_count_final[k] = 10'd0;
      end else if (f4_count_step[k]) begin
        f4_count_final[k] = saturate_increment(f4_count[k]);
      end else begin
        f4_count_final[k] = f4_count[k];
      end
    end
  end

  // path bits of the queue copy
  logic [3:1] queue_taken;
  logic [3:0] queue_taken_above;
  logic [3:0] queue_on_path;
  logic [3:0] queue_path_bit;

  assign queue_taken = queue_active[3:1] & queue_direction[3:1];
  assign queue_taken_above = {1'b0, queue_taken[3], |queue_taken[3:2], |queue_taken[3:1]};
  assign queue_on_path = queue_active & ~queue_taken_above;
  assign queue_path_bit = queue_on_path & queue_direction;

  // F2 source state by slot
  logic [3:0][9:0] source_history;
  logic [3:0]      source_bit1_two;
  logic [3:0]      source_bit0_two;
  logic [3:0]      source_bit0_one;
  logic [3:0]      source_wait_one;
  logic [3:0]      source_exit_one;
  logic [3:0]      source_wait_two;
  logic [3:0]      source_exit_two;
  logic [3:0][9:0] source_count;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      source_bit1_two[k] = 1'b0;
      source_bit0_two[k] = 1'b0;
      source_bit0_one[k] = 1'b0;
      source_wait_one[k] = 1'b0;
      source_exit_one[k] = 1'b0;
      source_wait_two[k] = 1'b0;
      source_exit_two[k] = 1'b0;
      if (f2_match_one) begin
        source_count[k] = f3_count_resolved[k];
        source_wait_two[k] = f3_wait_one[k];
        source_exit_two[k] = f3_exit_one[k];
        if (f3_active[k]) begin
          source_history[k] = {f3_history_resolved[k][8:0], 1'b0};
          source_bit1_two[k] = f3_bit0_one[k];
          source_bit0_one[k] = 1'b1;
          source_wait_one[k] = 1'b1;
          source_exit_one[k] = f3_exit[k];
        end else begin
          source_history[k] = f3_history_resolved[k];
          source_bit0_two[k] = f3_bit0_one[k];
        end
      end else if (f2_match_two) begin
        source_count[k] = f4_count_final[k];
        if (f4_active[k]) begin
          source_history[k] = {f4_history_final[k][8:0], 1'b0};
          source_bit0_two[k] = 1'b1;
          source_wait_two[k] = 1'b1;
          source_exit_two[k] = f4_exit[k];
        end else begin
          source_history[k] = f4_history_final[k];
        end
      end else if (f2_match_three) begin
        if (f5_active[k]) begin
          source_history[k] = {f5_history[k][8:0], f5_path_bit[k]};
        end else begin
          source_history[k] = f5_history[k];
        end
        if (f5_on_path[k]) begin
          source_count[k] = (f5_direction[k] == f5_exit[k]) ? 10'd0 : saturate_increment(f5_count[k]);
        end else begin
          source_count[k] = f5_count[k];
        end
      end else if (queue_hit) begin
        if (queue_active[k]) begin
          source_history[k] = {queue_history[k][8:0], queue_path_bit[k]};
        end else begin
          source_history[k] = queue_history[k];
        end
        if (queue_on_path[k]) begin
          source_count[k] = (queue_direction[k] == queue_exit[k]) ? 10'd0 : saturate_increment(queue_count[k]);
        end else begin
          source_count[k] = queue_count[k];
        end
      end else begin
        source_history[k] = history_hit ? history_row[10*k+:10] : 10'd0;
        source_count[k] = retired_count[k];
      end
    end
  end

  // F3 register
  logic [5:0]      f3_id;
  logic [3:0]      f3_hit;
  logic [3:0][3:0] f3_confidence;
  logic [3:0][3:0] f3_age;
  logic [3:0]      f3_generation;

  always_ff @(posedge f3_clk) begin
    f3_tag <= f2_tag;
    f3_active <= f2_active;
    f3_id <= f2_id;
    f3_history <= source_history;
    f3_bit1_two <= source_bit1_two;
    f3_bit0_two <= source_bit0_two;
    f3_bit0_one <= source_bit0_one;
    f3_wait_one <= source_wait_one;
    f3_exit_one <= source_exit_one;
    f3_wait_two <= source_wait_two;
    f3_exit_two <= source_exit_two;
    f3_count <= source_count;
    f3_hit <= loop_hit;
    f3_trip <= loop_trip;
    f3_confidence <= loop_confidence;
    f3_age <= loop_age;
    f3_exit <= loop_exit;
    f3_generation <= retired_generation;
  end

  // F3 pattern row and loop override
  logic [3:0][6:0] f3_row;
  logic [3:0]      f3_decide;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      f3_row[k] = f3_history_resolved[k][7:1] ^ {f3_history_resolved[k][9:8], 5'd0} ^ f3_tag[14:8];
      f3_decide[k] = f3_active[k] && f3_hit[k] && (f3_confidence[k] == 4'd15) && predict_enable && loop_enable;
    end
  end

  assign pattern_read_enable = f3_valid;
  assign pattern_read_row = f3_row;

  // F4 register
  logic [5:0]      f4_id;
  logic [3:0][6:0] f4_row;
  logic [3:0]      f4_loop_one;
  logic [3:0]      f4_loop_held;
  logic [3:0]      f4_loop_next;
  logic [3:0]      f4_decide;
  logic [3:0]      f4_hit;
  logic [3:0][9:0] f4_trip;
  logic [3:0][3:0] f4_confidence;
  logic [3:0][3:0] f4_age;
  logic [3:0]      f4_generation;

  always_ff @(posedge f4_clk) begin
    f4_tag <= f3_tag;
    f4_active <= f3_active;
    f4_id <= f3_id;
    f4_row <= f3_row;
    f4_history <= f3_history_resolved;
    f4_bit0_one <= f3_bit0_one;
    f4_wait_one <= f3_wait_one;
    f4_exit_one <= f3_exit_one;
    f4_count <= f3_count_resolved;
    f4_loop_one <= f3_loop_one;
    f4_loop_held <= f3_loop_held;
    f4_loop_next <= f3_loop_next;
    f4_decide <= f3_decide;
    f4_hit <= f3_hit;
    f4_trip <= f3_trip;
    f4_confidence <= f3_confidence;
    f4_age <= f3_age;
    f4_exit <= f3_exit;
    f4_generation <= f3_generation;
  end

  // F4 counter select, the column low bit may be the path bit one ahead
  logic [3:0][1:0] counter_low;
  logic [3:0][1:0] counter_high;
  logic [3:0][1:0] counter;
  logic [3:0]      loop_direction;
  logic [3:0]      direction;
  logic [3:0]      override;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      counter_low[k] = pattern_data[k][{f4_tag[3:0], 2'b00}+:2];
      counter_high[k] = pattern_data[k][{f4_tag[3:0], 2'b10}+:2];
      counter[k] = f4_history_final[k][0] ? counter_high[k] : counter_low[k];
      if (f4_count_exit[k]) begin
        loop_direction[k] = f4_loop_one[k];
      end else if (f4_count_step[k]) begin
        loop_direction[k] = f4_loop_next[k];
      end else begin
        loop_direction[k] = f4_loop_held[k];
      end
      override[k] = f4_decide[k];
      if (!predict_enable || !f4_active[k]) begin
        direction[k] = 1'b0;
      end else if (f4_decide[k]) begin
        direction[k] = loop_direction[k];
      end else begin
        direction[k] = counter[k][1];
      end
    end
  end

  // F5 register
  logic [31:0]      f5_tag;
  logic [5:0]       f5_id;
  logic [3:0][11:0] f5_index;
  logic [3:0][1:0]  f5_counter;
  logic [3:0]       f5_override;
  logic [3:0]       f5_hit;
  logic [3:0][9:0]  f5_trip;
  logic [3:0][3:0]  f5_confidence;
  logic [3:0][3:0]  f5_age;
  logic [3:0]       f5_generation;

  always_ff @(posedge f5_clk) begin
    f5_tag <= f4_tag;
    f5_active <= f4_active;
    f5_id <= f4_id;
    f5_history <= f4_history_final;
    f5_count <= f4_count_final;
    f5_direction <= direction;
    f5_override <= override;
    f5_counter <= counter;
    f5_hit <= f4_hit;
    f5_trip <= f4_trip;
    f5_confidence <= f4_confidence;
    f5_age <= f4_age;
    f5_exit <= f4_exit;
    f5_generation <= f4_generation;
    for (int k = 0; k < 4; k++) begin
      f5_index[k] <= {f4_row[k], f4_tag[3:0], f4_history_final[k][0]};
    end
  end

  // F5 queue entry and checkpoint writes
  assign entry_write = f5_valid && !squash;
  assign entry_id = f5_id;
  assign entry_tag = f5_tag;
  assign entry_history = f5_history;
  assign entry_count = f5_count;
  assign entry_direction = f5_direction;
  assign entry_active = f5_active;
  assign entry_exit = f5_exit;
  assign entry_age = f5_age;
  assign entry_generation = f5_generation;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      index_write_data[14*k+:14] = {f5_index[k], f5_counter[k]};
      checkpoint_write_data[16*k+:16] = {f5_trip[k], f5_confidence[k], f5_hit[k], f5_exit[k]};
    end
    index_write_data[59:56] = f5_direction;
    index_write_data[63:60] = f5_override;
  end

  // prediction outputs
  logic present;

  assign present = f4_valid && !squash && !flush_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_valid <= 1'b0;
      pred_qid <= 6'd0;
      pred_taken <= 4'd0;
      pred_slots <= 4'd0;
      pred_loop <= 4'd0;
    end else begin
      pred_valid <= present;
      pred_qid <= present ? f4_id : 6'd0;
      pred_taken <= present ? direction : 4'd0;
      pred_slots <= present ? f4_active : 4'd0;
      pred_loop <= present ? override : 4'd0;
    end
  end

endmodule
