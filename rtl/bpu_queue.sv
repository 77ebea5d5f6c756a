module bpu_queue #(
  parameter int QUEUE_DEPTH = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear_ready,

  input  logic             lookup_valid,
  input  logic [31:0]      lookup_tag,
  output logic [5:0]       lookup_id,

  output logic             queue_hit,
  output logic [3:0][9:0]  queue_history,
  output logic [3:0][9:0]  queue_count,
  output logic [3:0]       queue_direction,
  output logic [3:0]       queue_active,
  output logic [3:0]       queue_exit,

  input  logic             entry_write,
  input  logic [5:0]       entry_id,
  input  logic [31:0]      entry_tag,
  input  logic [3:0][9:0]  entry_history,
  input  logic [3:0][9:0]  entry_count,
  input  logic [3:0]       entry_direction,
  input  logic [3:0]       entry_active,
  input  logic [3:0]       entry_exit,
  input  logic [3:0][3:0]  entry_age,
  input  logic [3:0]       entry_generation,

  input  logic             retire_valid,
  input  logic [5:0]       retire_qid,
  input  logic [3:0]       retire_slots,
  input  logic [3:0]       retire_taken,
  input  logic             flush_valid,
  input  logic [5:0]       flush_qid,
  input  logic [1:0]       flush_slot,
  input  logic             flush_taken,
  input  logic             flush_correct,
  input  logic [3:0]       flush_slots,

  output logic             squash,
  output logic             flush_now,
  output logic             error_retire,
  output logic             error_flush,

  output logic             train_valid,
  output logic [5:0]       train_id,
  output logic [3:0]       train_slots,
  output logic [3:0]       train_taken,
  output logic [3:0]       train_active,
  output logic [31:0]      train_tag,
  output logic [3:0][9:0]  train_history,
  output logic [3:0][3:0]  train_age,
  output logic [3:0]       train_generation,

  input  logic             free_valid,
  input  logic [5:0]       free_id,

  output logic             fetch_ready,
  output logic [6:0]       occupancy
);

  localparam int D = QUEUE_DEPTH;
  localparam logic [5:0] LAST = 6'(D - 1);

  function automatic logic [5:0] next_id(input logic [5:0] id);
    next_id = (id == LAST) ? 6'd0 : id + 6'd1;
  endfunction

  // entry state
  logic [D-1:0] allocated;
  logic [D-1:0] held;
  logic [D-1:0] in_range;

  logic [31:0]     tag [D];
  logic [3:0][9:0] history [D];
  logic [3:0][9:0] count [D];
  logic [3:0]      direction [D];
  logic [3:0]      active [D];
  logic [3:0]      exit_direction [D];
  logic [3:0][3:0] age [D];
  logic [3:0]      generation [D];

  // pointers and the registered flush (X0)
  logic [5:0] tail;
  logic [5:0] retire_pointer;
  logic       flush_pending;
  logic [5:0] flush_id;
  logic [5:0] flush_next_id;
  logic [1:0] flush_slot_held;
  logic       flush_taken_held;
  logic       flush_correct_held;
  logic [3:0] flush_slots_held;

  assign lookup_id = tail;
  assign squash = flush_pending;

  // blocks younger than the pending flush, from after it up to the tail
  logic [D-1:0] at_or_above_next;
  logic [D-1:0] at_or_above_tail;
  logic [D-1:0] younger;

  always_comb begin
    for (int i = 0; i < D; i++) begin
      at_or_above_next[i] = 6'(i) >= flush_next_id;
      at_or_above_tail[i] = 6'(i) >= tail;
    end
    if (flush_next_id <= tail) begin
      younger = at_or_above_next & ~at_or_above_tail;
    end else begin
      younger = at_or_above_next | ~at_or_above_tail;
    end
  end

  logic [D-1:0] squashed;

  assign squashed = flush_pending ? younger : '0;

  // range check at the south edge
  logic [63:0] range_now;
  logic        retire_legal;
  logic        flush_legal;

  always_comb begin
    range_now = '0;
    range_now[D-1:0] = in_range & ~squashed;
  end

  assign retire_legal = retire_valid && rst_n && (retire_qid == retire_pointer) && range_now[retire_pointer];
  assign flush_legal = flush_valid && rst_n && range_now[flush_qid];
  assign flush_now = flush_legal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      train_valid <= 1'b0;
      error_retire <= 1'b0;
      error_flush <= 1'b0;
    end else begin
      flush_pending <= flush_legal;
      train_valid <= retire_legal;
      error_retire <= retire_valid && !retire_legal;
      error_flush <= flush_valid && !flush_legal;
    end
  end

  always_ff @(posedge clk) begin
    flush_id <= flush_qid;
    flush_next_id <= next_id(flush_qid);
    flush_slot_held <= flush_slot;
    flush_taken_held <= flush_taken;
    flush_correct_held <= flush_correct;
    flush_slots_held <= flush_slots;
    train_id <= retire_pointer;
    train_slots <= retire_slots;
    train_taken <= retire_taken;
  end

  // tail and retire pointer
  logic allocate;

  assign allocate = lookup_valid && !flush_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 6'd0;
      retire_pointer <= 6'd0;
    end else begin
      if (flush_pending) begin
        tail <= flush_next_id;
      end else if (lookup_valid) begin
        tail <= next_id(tail);
      end
      if (retire_legal) begin
        retire_pointer <= next_id(retire_pointer);
      end
    end
  end

  // entry flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= '0;
      held <= '0;
      in_range <= '0;
    end else begin
      for (int i = 0; i < D; i++) begin
        if (allocate && tail == 6'(i)) begin
          allocated[i] <= 1'b1;
        end else if (squashed[i] || (free_valid && free_id == 6'(i))) begin
          allocated[i] <= 1'b0;
        end
        if (entry_write && entry_id == 6'(i)) begin
          held[i] <= 1'b1;
        end else if (squashed[i] || (free_valid && free_id == 6'(i))) begin
          held[i] <= 1'b0;
        end
        if (entry_write && entry_id == 6'(i)) begin
          in_range[i] <= 1'b1;
        end else if (squashed[i] || (retire_legal && retire_pointer == 6'(i))) begin
          in_range[i] <= 1'b0;
        end
      end
    end
  end

  // entry data, one clock gate per entry
  for (genvar i = 0; i < D; i++) begin : g_entry
    logic            entry_clk;
    logic            write_here;
    logic            correct_here;
    logic [31:0]     stored_tag;
    logic [3:0][9:0] stored_history;
    logic [3:0][9:0] stored_count;
    logic [3:0]      stored_direction;
    logic [3:0]      stored_active;
    logic [3:0]      stored_exit;
    logic [3:0][3:0] stored_age;
    logic [3:0]      stored_generation;

    assign write_here = entry_write && entry_id == 6'(i);
    assign correct_here = flush_pending && flush_id == 6'(i);

    bpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_here || correct_here || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write_here) begin
        stored_tag <= entry_tag;
        stored_history <= entry_history;
        stored_count <= entry_count;
        stored_direction <= entry_direction;
        stored_active <= entry_active;
        stored_exit <= entry_exit;
        stored_age <= entry_age;
        stored_generation <= entry_generation;
      end else if (correct_here) begin
        for (int k = 0; k < 4; k++) begin
          if (flush_correct_held && flush_slot_held == 2'(k)) begin
            stored_direction[k] <= flush_taken_held;
          end
        end
        stored_active <= stored_active & flush_slots_held;
      end
    end

    assign tag[i] = stored_tag;
    assign history[i] = stored_history;
    assign count[i] = stored_count;
    assign direction[i] = stored_direction;
    assign active[i] = stored_active;
    assign exit_direction[i] = stored_exit;
    assign age[i] = stored_age;
    assign generation[i] = stored_generation;
  end

  // F1 tag search, including the block being written this cycle
  logic [D-1:0] match;
  logic [D-1:0] below_tail;

  always_comb begin
    for (int i = 0; i < D; i++) begin
      match[i] = held[i] && (tag[i] == lookup_tag);
      if (entry_write && entry_id == 6'(i) && entry_tag == lookup_tag) begin
        match[i] = 1'b1;
      end
      below_tail[i] = 6'(i) < tail;
    end
  end

  logic [D-1:0] match_below;
  logic [D-1:0] match_above;
  logic         any_below;
  logic         any_match;

  always_ff @(posedge clk) begin
    match_below <= match & below_tail;
    match_above <= match & ~below_tail;
    any_below <= |(match & below_tail);
    any_match <= |match;
  end

  // F2 youngest copy, the highest match below the request's ID, else the
  // highest at or above it
  logic [D-1:0] candidates;
  logic [D-1:0] higher;
  logic [D-1:0] youngest;

  assign candidates = any_below ? match_below : match_above;
  assign queue_hit = any_match;

  always_comb begin
    logic [D-1:0] spread;
    spread = candidates >> 1;
    for (int step = 1; step < D; step = step * 2) begin
      spread = spread | (spread >> step);
    end
    higher = spread;
    youngest = candidates & ~higher;
  end

  always_comb begin
    queue_history = '0;
    queue_count = '0;
    queue_direction = '0;
    queue_active = '0;
    queue_exit = '0;
    for (int i = 0; i < D; i++) begin
      if (youngest[i]) begin
        queue_history = queue_history | history[i];
        queue_count = queue_count | count[i];
        queue_direction = queue_direction | direction[i];
        queue_active = queue_active | active[i];
        queue_exit = queue_exit | exit_direction[i];
      end
    end
  end

  // T1 read of the retiring entry
  logic [3:0] retiring_active;

  always_comb begin
    train_tag = '0;
    train_history = '0;
    retiring_active = '0;
    train_age = '0;
    train_generation = '0;
    for (int i = 0; i < D; i++) begin
      if (train_id == 6'(i)) begin
        train_tag = tag[i];
        train_history = history[i];
        retiring_active = active[i];
        train_age = age[i];
        train_generation = generation[i];
      end
    end
  end

  // A flush of the retiring block in the retirement's own cycle lands in the
  // entry only at the end of T1, so its slot mask is applied here as well.
  assign train_active = (flush_pending && flush_id == train_id) ? retiring_active & flush_slots_held : retiring_active;

  // occupancy and flow control
  logic [6:0] allocated_count;

  always_comb begin
    allocated_count = 7'd0;
    for (int i = 0; i < D; i++) begin
      allocated_count = allocated_count + {6'd0, allocated[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_ready <= 1'b0;
      occupancy <= 7'd0;
    end else begin
      fetch_ready <= clear_ready && (allocated_count <= 7'(D - 3));
      occupancy <= allocated_count;
    end
  end

endmodule
