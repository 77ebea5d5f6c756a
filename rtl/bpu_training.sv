module bpu_training (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             train_enable,
  input  logic             clear_active,
  input  logic [6:0]       clear_row,

  input  logic             train_valid,
  input  logic [5:0]       train_id,
  input  logic [3:0]       train_slots,
  input  logic [3:0]       train_taken,
  input  logic [3:0]       train_active,
  input  logic [31:0]      train_tag,
  input  logic [3:0][9:0]  train_history,
  input  logic [3:0][3:0]  train_age,
  input  logic [3:0]       train_generation,

  output logic             checkpoint_read_enable,
  output logic [5:0]       checkpoint_read_row,
  input  logic [63:0]      index_data,
  input  logic [63:0]      checkpoint_data,

  output logic [4:0]       counter_read_row,
  input  logic [3:0][9:0]  stored_count,
  input  logic [3:0]       stored_generation,
  output logic [4:0]       counter_write_row,
  output logic [3:0]       count_write,
  output logic [3:0][9:0]  count_value,
  output logic [3:0]       generation_toggle,

  output logic [1:0]       history_write_enable,
  output logic [6:0]       history_write_row,
  output logic [63:0]      history_write_data,

  output logic [3:0]       pattern_write_enable,
  output logic [3:0][6:0]  pattern_write_row,
  output logic [3:0][63:0] pattern_write_mask,
  output logic [3:0][63:0] pattern_write_data,

  output logic [3:0]       loop_write_enable,
  output logic [4:0]       loop_write_row,
  output logic [3:0][45:0] loop_write_mask,
  output logic [3:0][45:0] loop_write_data,

  output logic             free_valid,
  output logic [5:0]       free_id
);

  function automatic logic [9:0] saturate_increment(input logic [9:0] value);
    saturate_increment = (value == 10'd1023) ? value : value + 10'd1;
  endfunction

  // T1 reads the checkpoint macros at the retiring ID
  assign checkpoint_read_enable = train_valid;
  assign checkpoint_read_row = train_id;

  logic t2_valid;
  logic t3_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_valid <= 1'b0;
      t3_valid <= 1'b0;
    end else begin
      t2_valid <= train_valid;
      t3_valid <= t2_valid;
    end
  end

  logic t2_clk;
  logic t3_clk;

  bpu_clock_gate u_t2_gate (
    .clk         (clk),
    .enable      (train_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (t2_clk)
  );

  bpu_clock_gate u_t3_gate (
    .clk         (clk),
    .enable      (t2_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (t3_clk)
  );

  // T2 register
  logic [5:0]      t2_id;
  logic [3:0]      t2_slots;
  logic [3:0]      t2_taken;
  logic [3:0]      t2_active;
  logic [31:0]     t2_tag;
  logic [3:0][9:0] t2_history;
  logic [3:0][3:0] t2_age;
  logic [3:0]      t2_generation;

  always_ff @(posedge t2_clk) begin
    t2_id <= train_id;
    t2_slots <= train_slots;
    t2_taken <= train_taken;
    t2_active <= train_active;
    t2_tag <= train_tag;
    t2_history <= train_history;
    t2_age <= train_age;
    t2_generation <= train_generation;
  end

  // T2 history row, an active slot that was not executed records 0
  logic [3:0]  t2_executed;
  logic [63:0] history_row;

  assign t2_executed = t2_active & t2_slots;

  always_comb begin
    history_row[63:40] = t2_tag[31:8];
    for (int k = 0; k < 4; k++) begin
      if (t2_active[k]) begin
        history_row[10*k+:10] = {t2_history[k][8:0], t2_executed[k] && t2_taken[k]};
      end else begin
        history_row[10*k+:10] = t2_history[k];
      end
    end
  end

  // T2 pattern counters and loop checkpoint fields
  logic [3:0][11:0] pattern_index;
  logic [3:0][1:0]  pattern_counter;
  logic [3:0][1:0]  pattern_next;
  logic [3:0]       presented;
  logic [3:0][9:0]  read_trip;
  logic [3:0][3:0]  read_confidence;
  logic [3:0]       read_hit;
  logic [3:0]       read_exit;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pattern_index[k] = index_data[14*k+2+:12];
      pattern_counter[k] = index_data[14*k+:2];
      presented[k] = index_data[56+k];
      read_trip[k] = checkpoint_data[16*k+6+:10];
      read_confidence[k] = checkpoint_data[16*k+2+:4];
      read_hit[k] = checkpoint_data[16*k+1];
      read_exit[k] = checkpoint_data[16*k];
      if (t2_taken[k]) begin
        pattern_next[k] = (pattern_counter[k] == 2'd3) ? 2'd3 : pattern_counter[k] + 2'd1;
      end else begin
        pattern_next[k] = (pattern_counter[k] == 2'd0) ? 2'd0 : pattern_counter[k] - 2'd1;
      end
    end
  end

  // T2 read of the retired counts, with the write of the training ahead
  // forwarded so that T3 starts from flops
  logic [31:0]     t3_tag;
  logic [3:0][9:0] count_read;
  logic [3:0]      generation_read;

  assign counter_read_row = t2_tag[4:0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      count_read[k] = stored_count[k];
      generation_read[k] = stored_generation[k];
      if (t3_tag[4:0] == t2_tag[4:0]) begin
        if (count_write[k]) begin
          count_read[k] = count_value[k];
        end
        if (generation_toggle[k]) begin
          generation_read[k] = !stored_generation[k];
        end
      end
    end
  end

  // T3 register
  logic [5:0]       t3_id;
  logic [3:0]       t3_executed;
  logic [3:0]       t3_taken;
  logic [63:0]      t3_history_row;
  logic [3:0][11:0] t3_pattern_index;
  logic [3:0][1:0]  t3_pattern_next;
  logic [3:0][9:0]  t3_trip;
  logic [3:0][3:0]  t3_confidence;
  logic [3:0]       t3_hit;
  logic [3:0]       t3_exit;
  logic [3:0][3:0]  t3_age;
  logic [3:0]       t3_generation;
  logic [3:0]       t3_presented;
  logic [3:0][9:0]  current_count;
  logic [3:0]       current_generation;

  always_ff @(posedge t3_clk) begin
    t3_id <= t2_id;
    t3_executed <= t2_executed;
    t3_taken <= t2_taken;
    t3_tag <= t2_tag;
    t3_history_row <= history_row;
    t3_pattern_index <= pattern_index;
    t3_pattern_next <= pattern_next;
    t3_trip <= read_trip;
    t3_confidence <= read_confidence;
    t3_hit <= read_hit;
    t3_exit <= read_exit;
    t3_age <= t2_age;
    t3_generation <= t2_generation;
    t3_presented <= presented;
    current_count <= count_read;
    current_generation <= generation_read;
  end

  // T3 loop update against the current retired count and generation
  logic       train_now;
  logic [3:0] executed;

  assign train_now = t3_valid && train_enable;
  assign executed = train_now ? t3_executed : 4'd0;
  assign counter_write_row = t3_tag[4:0];

  logic [3:0]       generation_match;
  logic [3:0]       same_generation;
  logic [3:0][9:0]  count_next;
  logic [3:0]       trip_reached;
  logic [3:0][45:0] loop_entry;
  logic [3:0]       loop_entry_write;
  logic [3:0]       loop_age_write;
  logic [3:0][3:0]  age_down;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      age_down[k] = (t3_age[k] == 4'd0) ? 4'd0 : t3_age[k] - 4'd1;
      generation_match[k] = t3_generation[k] == current_generation[k];
      same_generation[k] = t3_hit[k] && generation_match[k];
      count_next[k] = saturate_increment(current_count[k]);
      trip_reached[k] = ({1'b0, current_count[k]} + 11'd1) == {1'b0, t3_trip[k]};
      count_write[k] = 1'b0;
      count_value[k] = 10'd0;
      generation_toggle[k] = 1'b0;
      loop_entry_write[k] = 1'b0;
      loop_age_write[k] = 1'b0;
      loop_entry[k] = {1'b1, t3_tag[31:6], 10'd0, 4'd0, 4'd15, t3_taken[k]};
      if (same_generation[k] && t3_taken[k] != t3_exit[k]) begin
        count_write[k] = executed[k];
        count_value[k] = count_next[k];
      end else if (same_generation[k]) begin
        count_write[k] = executed[k];
        loop_entry_write[k] = executed[k];
        loop_entry[k][4:1] = age_down[k];
        loop_entry[k][0] = t3_exit[k];
        if (current_count[k] == 10'd0) begin
          // Two exits without an iteration between: the entry took a body outcome
          // for its exit, so it is turned round under a new generation.
          generation_toggle[k] = executed[k];
          loop_entry[k][0] = !t3_exit[k];
        end else if (trip_reached[k]) begin
          loop_entry[k][18:9] = t3_trip[k];
          loop_entry[k][8:5] = (t3_confidence[k] == 4'd15) ? 4'd15 : t3_confidence[k] + 4'd1;
          loop_entry[k][4:1] = 4'd15;
        end else begin
          loop_entry[k][18:9] = count_next[k];
        end
      end else if (generation_match[k] && t3_taken[k] != t3_presented[k]) begin
        if (t3_age[k] == 4'd0) begin
          count_write[k] = executed[k];
          generation_toggle[k] = executed[k];
          loop_entry_write[k] = executed[k];
        end else begin
          loop_age_write[k] = executed[k];
          loop_entry[k][4:1] = age_down[k];
        end
      end
    end
  end

  // table write ports, taken by the clear after reset
  always_comb begin
    if (clear_active) begin
      history_write_enable = 2'b11;
      history_write_row = clear_row;
      history_write_data = 64'd0;
    end else begin
      history_write_enable = {train_now && t3_tag[0], train_now && !t3_tag[0]};
      history_write_row = t3_tag[7:1];
      history_write_data = t3_history_row;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (clear_active) begin
        pattern_write_enable[k] = 1'b1;
        pattern_write_row[k] = clear_row;
        pattern_write_mask[k] = {64{1'b1}};
        pattern_write_data[k] = {32{2'b01}};
      end else begin
        pattern_write_enable[k] = executed[k];
        pattern_write_row[k] = t3_pattern_index[k][11:5];
        pattern_write_mask[k] = 64'd3 << {t3_pattern_index[k][4:0], 1'b0};
        pattern_write_data[k] = {62'd0, t3_pattern_next[k]} << {t3_pattern_index[k][4:0], 1'b0};
      end
    end
  end

  always_comb begin
    loop_write_row = clear_active ? clear_row[4:0] : t3_tag[4:0];
    for (int k = 0; k < 4; k++) begin
      if (clear_active) begin
        loop_write_enable[k] = 1'b1;
        loop_write_mask[k] = {46{1'b1}};
        loop_write_data[k] = 46'd0;
      end else begin
        loop_write_enable[k] = loop_entry_write[k] || loop_age_write[k];
        loop_write_mask[k] = loop_entry_write[k] ? {46{1'b1}} : {41'd0, 4'hf, 1'b0};
        loop_write_data[k] = loop_entry[k];
      end
    end
  end

  // the ID is freed as the tables are written
  assign free_valid = t3_valid;
  assign free_id = t3_id;

endmodule
