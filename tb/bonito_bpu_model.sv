package bonito_bpu_model_pkg;

  typedef struct packed {
    bit        valid;
    bit [25:0] tag;
    bit [9:0]  trip;
    bit [3:0]  confidence;
    bit [3:0]  age;
    bit        exit_direction;
  } loop_entry_t;

  class bonito_bpu_block;
    int        id;
    longint    accepted;
    longint    squashed = -1;
    longint    retired = -1;
    bit [42:0] address;
    bit [31:0] tag;
    bit [7:0]  mask;
    bit [3:0]  slots;
    bit [3:0]  active;
    bit [3:0]  presented;
    bit [3:0]  direction;
    bit [3:0]  loop_decided;
    bit [9:0]  history [4];
    bit [9:0]  iteration [4];
    bit [11:0] index [4];
    bit [1:0]  counter [4];
    bit [3:0]  hit;
    bit [9:0]  trip [4];
    bit [3:0]  confidence [4];
    bit [3:0]  age [4];
    bit [3:0]  exit_direction;
    bit [3:0]  generation;
  endclass

  // table writes of one retirement that lookups see two cycles later
  class bonito_bpu_training;
    longint      visible;
    bit [7:0]    history_row;
    bit [23:0]   history_tag;
    bit [9:0]    history [4];
    bit [4:0]    loop_row;
    int          loop_write [4];
    loop_entry_t loop_entry [4];
    bit [3:0]    count_write;
    bit [9:0]    retired_count [4];
    bit [3:0]    generation;
  endclass

  class bonito_bpu_model;
    int depth;

    bit       fetch_ready;
    bit       pred_valid;
    bit [5:0] pred_qid;
    bit [3:0] pred_slots;
    bit [3:0] pred_taken;
    bit [3:0] pred_loop;

    bit [2:0]  control;
    bit [1:0]  error;
    bit [31:0] lookups;
    bit [31:0] flushes;
    bit [31:0] overrides;
    bit [31:0] trainings;
    bit        clear_done;
    int        clear_cycles;
    int        occupancy;

    longint cycle;
    bonito_bpu_block    blocks [$];
    bonito_bpu_training pending [$];
    int                 last_id;

    bit [23:0]   history_tag [256];
    bit [9:0]    history_table [256][4];
    bit [1:0]    pattern [4][4096];
    loop_entry_t loop_table [4][32];
    bit [9:0]    count_now [4][32];
    bit [9:0]    count_seen [4][32];
    bit          generation_now [4][32];
    bit          generation_seen [4][32];

    // events of the last step
    bonito_bpu_block accepted_block;
    bonito_bpu_block presented_block;
    bonito_bpu_block flushed_block;
    bonito_bpu_block retired_block;
    bit              retire_legal;
    bit              flush_legal;

    // training events, for test goals
    int replacements;
    int stale_hits;
    int stale_misses;
    int age_writes;
    int loop_exits;
    int turnarounds;
    int history_aliases;
    int loop_aliases;
    bit [3:0] high_age_misses [64];

    function new(int queue_depth);
      depth = queue_depth;
      cycle = 0;
      reset();
    endfunction

    function void reset();
      blocks.delete();
      pending.delete();
      last_id = -1;
      foreach (count_now[k, row]) begin
        count_now[k][row] = 0;
        count_seen[k][row] = 0;
        generation_now[k][row] = 0;
        generation_seen[k][row] = 0;
      end
      control = 3'b111;
      error = 0;
      lookups = 0;
      flushes = 0;
      overrides = 0;
      trainings = 0;
      clear_done = 0;
      clear_cycles = 0;
      occupancy = 0;
      fetch_ready = 0;
      clear_outputs();
    endfunction

    function void clear_outputs();
      pred_valid = 0;
      pred_qid = 0;
      pred_slots = 0;
      pred_taken = 0;
      pred_loop = 0;
    endfunction

    function void clear_tables();
      foreach (history_tag[row]) begin
        history_tag[row] = 0;
        for (int k = 0; k < 4; k++)
          history_table[row][k] = 0;
      end
      foreach (pattern[k, index])
        pattern[k][index] = 2'd1;
      foreach (loop_table[k, row])
        loop_table[k][row] = '0;
    endfunction

    static function bit [31:0] block_tag(bit [42:0] address);
      return address[31:0] ^ {21'b0, address[42:32]};
    endfunction

    static function bit [11:0] pattern_index(bit [31:0] tag, bit [9:0] history);
      bit [6:0] row;
      bit [4:0] column;
      row = history[7:1] ^ {history[9:8], 5'b0} ^ tag[14:8];
      column = {tag[3:0], history[0]};
      return {row, column};
    endfunction

    // slot k of block b is on the path when no active slot above it has direction 1
    static function bit [3:0] on_path(bonito_bpu_block block);
      bit taken_above;
      taken_above = 0;
      for (int k = 3; k >= 0; k--) begin
        on_path[k] = block.active[k] && !taken_above;
        if (block.active[k] && block.direction[k])
          taken_above = 1;
      end
    endfunction

    static function bit [3:0] active_slots(bit [7:0] mask);
      int branches;
      branches = $countones(mask);
      for (int k = 0; k < 4; k++)
        active_slots[k] = branches > k;
    endfunction

    // O(c): accepted by c-2, not squashed by c-2, not freed before c
    function int count_occupancy();
      int count;
      count = 0;
      foreach (blocks[i]) begin
        if (blocks[i].accepted > cycle - 2)
          continue;
        if (blocks[i].squashed >= 0 && blocks[i].squashed <= cycle - 2)
          continue;
        if (blocks[i].retired >= 0 && blocks[i].retired + 3 < cycle)
          continue;
        count++;
      end
      return count;
    endfunction

    function void step(bit rst_n,
                       bit fetch_valid, bit [42:0] fetch_addr, bit [7:0] fetch_mask,
                       bit retire_valid, bit [5:0] retire_qid, bit [3:0] retire_slots, bit [3:0] retire_taken,
                       bit flush_valid, bit [5:0] flush_qid, bit [1:0] flush_slot, bit flush_taken,
                       bit flush_correct, bit [3:0] flush_slots);
      bonito_bpu_block in_range [$];
      bonito_bpu_block flushed;
      int occupied;
      bit accept;

      accepted_block = null;
      presented_block = null;
      flushed_block = null;
      retired_block = null;
      retire_legal = 0;
      flush_legal = 0;

      if (!rst_n) begin
        reset();
        cycle++;
        return;
      end

      occupied = count_occupancy();
      occupancy = occupied;
      accept = fetch_valid && fetch_ready;

      // range before this cycle's retirement
      range_blocks(in_range);

      flushed = null;
      if (flush_valid) begin
        foreach (in_range[i])
          if (in_range[i].id == flush_qid)
            flushed = in_range[i];
        if (flushed == null)
          error[1] = 1;
      end

      // applied before the retirement, because a flush counts for a training in its own cycle
      if (flushed != null) begin
        if (flush_correct)
          flushed.direction[flush_slot] = flush_taken;
        flushed.active &= flush_slots;
      end

      if (retire_valid) begin
        if (in_range.size() > 0 && in_range[0].id == retire_qid) begin
          retire_legal = 1;
          retired_block = in_range[0];
          in_range[0].retired = cycle;
          trainings++;
          if (control[2])
            train(in_range[0], retire_slots, retire_taken);
        end else begin
          error[0] = 1;
        end
      end

      // pattern writes are already in place, the others become visible here
      while (pending.size() > 0 && pending[0].visible <= cycle) begin
        apply(pending[0]);
        void'(pending.pop_front());
      end

      if (accept) begin
        lookups++;
        lookup(fetch_addr, fetch_mask);
      end

      if (flushed != null) begin
        int position;
        flush_legal = 1;
        flushed_block = flushed;
        flushes++;
        position = -1;
        foreach (blocks[i])
          if (blocks[i] == flushed)
            position = i;
        for (int i = position + 1; i < blocks.size(); i++)
          if (blocks[i].squashed < 0)
            blocks[i].squashed = cycle;
        last_id = flushed.id;
      end

      // outputs of the next cycle
      clear_outputs();
      if (flushed == null) begin
        foreach (blocks[i]) begin
          if (blocks[i].accepted == cycle - 4 && blocks[i].squashed < 0) begin
            presented_block = blocks[i];
            pred_valid = 1;
            pred_qid = blocks[i].id;
            pred_slots = blocks[i].slots;
            pred_taken = blocks[i].presented;
            pred_loop = blocks[i].loop_decided;
            if (blocks[i].loop_decided != 0)
              overrides++;
          end
        end
      end

      if (!clear_done) begin
        clear_cycles++;
        if (clear_cycles >= 129) begin
          clear_tables();
          clear_done = 1;
        end
      end
      fetch_ready = clear_done && occupied <= depth - 3;

      cycle++;

      // drop blocks that no rule reads any more
      for (int i = blocks.size() - 1; i >= 0; i--) begin
        if ((blocks[i].retired >= 0 && blocks[i].retired + 4 < cycle) ||
            (blocks[i].squashed >= 0 && blocks[i].squashed + 4 < cycle))
          blocks.delete(i);
      end
    endfunction

    function void lookup(bit [42:0] address, bit [7:0] mask);
      bonito_bpu_block block;
      bonito_bpu_block source;
      bit [31:0] tag;
      bit [7:0] row;
      bit [4:0] loop_row;
      bit [3:0] path;

      block = new();
      tag = block_tag(address);
      row = tag[7:0];
      loop_row = tag[4:0];
      block.id = (last_id < 0) ? 0 : (last_id + 1) % depth;
      last_id = block.id;
      block.accepted = cycle;
      block.address = address;
      block.tag = tag;
      block.mask = mask;
      block.slots = active_slots(mask);
      block.active = block.slots;

      // youngest older copy, unless freed
      source = null;
      for (int i = blocks.size() - 1; i >= 0; i--) begin
        if (blocks[i].squashed < 0 && blocks[i].tag == tag) begin
          source = blocks[i];
          break;
        end
      end
      if (source != null && source.retired >= 0 && source.retired < cycle - 2)
        source = null;
      path = (source != null) ? on_path(source) : 4'b0;

      for (int k = 0; k < 4; k++) begin
        bit [9:0] history;
        bit [9:0] iteration;
        loop_entry_t entry;
        bit hit;
        bit loop_direction;
        bit decided;

        if (source != null) begin
          if (path[k]) begin
            history = {source.history[k][8:0], source.direction[k]};
            if (source.direction[k] == source.exit_direction[k])
              iteration = 0;
            else if (source.iteration[k] == 10'd1023)
              iteration = 10'd1023;
            else
              iteration = source.iteration[k] + 10'd1;
          end else if (source.active[k]) begin
            history = {source.history[k][8:0], 1'b0};
            iteration = source.iteration[k];
          end else begin
            history = source.history[k];
            iteration = source.iteration[k];
          end
        end else begin
          history = (history_tag[row] == tag[31:8]) ? history_table[row][k] : 10'd0;
          if (k == 0 && history_tag[row] != tag[31:8] && history_tag[row] != 0)
            history_aliases++;
          iteration = count_seen[k][loop_row];
        end

        block.history[k] = history;
        block.iteration[k] = iteration;
        block.index[k] = pattern_index(tag, history);
        block.counter[k] = pattern[k][block.index[k]];

        entry = loop_table[k][loop_row];
        hit = entry.valid && entry.tag == tag[31:6];
        if (entry.valid && !hit)
          loop_aliases++;
        block.hit[k] = hit;
        block.trip[k] = entry.trip;
        block.confidence[k] = entry.confidence;
        block.age[k] = entry.age;
        block.exit_direction[k] = entry.exit_direction;
        block.generation[k] = generation_seen[k][loop_row];

        loop_direction = ({1'b0, iteration} + 11'd1 == {1'b0, entry.trip}) ? entry.exit_direction : !entry.exit_direction;
        decided = block.slots[k] && hit && entry.confidence == 4'd15 && control[0] && control[1];
        block.loop_decided[k] = decided;
        if (!block.slots[k] || !control[0])
          block.presented[k] = 0;
        else if (decided)
          block.presented[k] = loop_direction;
        else
          block.presented[k] = block.counter[k][1];
      end
      block.direction = block.presented;

      blocks.push_back(block);
      accepted_block = block;
    endfunction

    function void train(bonito_bpu_block block, bit [3:0] retire_slots, bit [3:0] taken);
      bonito_bpu_training training;
      bit [4:0] row;
      bit [3:0] executed;

      training = new();
      training.visible = cycle + 2;
      training.history_row = block.tag[7:0];
      training.history_tag = block.tag[31:8];
      row = block.tag[4:0];
      training.loop_row = row;
      executed = block.active & retire_slots;

      for (int k = 0; k < 4; k++) begin
        bit [1:0] counter;
        bit outcome;
        bit [9:0] count;

        training.loop_write[k] = 0;
        training.count_write[k] = 0;
        if (executed[k])
          training.history[k] = {block.history[k][8:0], taken[k]};
        else if (block.active[k])
          training.history[k] = {block.history[k][8:0], 1'b0};
        else
          training.history[k] = block.history[k];
        if (!executed[k])
          continue;

        // pattern counter, seen by lookups of this cycle
        outcome = taken[k];
        counter = block.counter[k];
        if (outcome && counter != 2'd3)
          counter++;
        else if (!outcome && counter != 2'd0)
          counter--;
        pattern[k][block.index[k]] = counter;

        // loop entry, retired count and generation
        count = count_now[k][row];
        if (block.hit[k] && block.generation[k] == generation_now[k][row]) begin
          if (outcome != block.exit_direction[k]) begin
            if (count != 10'd1023)
              count_now[k][row] = count + 10'd1;
          end else begin
            loop_entry_t entry;
            entry.valid = 1;
            entry.tag = block.tag[31:6];
            entry.age = (block.age[k] == 4'd0) ? 4'd0 : block.age[k] - 4'd1;
            entry.exit_direction = block.exit_direction[k];
            if (count == 10'd0) begin
              // the exit direction came twice without an iteration, so the entry is turned round
              entry.trip = 0;
              entry.confidence = 0;
              entry.exit_direction = !block.exit_direction[k];
              generation_now[k][row] = !generation_now[k][row];
              turnarounds++;
            end else if ({1'b0, count} + 11'd1 == {1'b0, block.trip[k]}) begin
              entry.trip = block.trip[k];
              entry.confidence = (block.confidence[k] == 4'd15) ? 4'd15 : block.confidence[k] + 4'd1;
              entry.age = 4'd15;
            end else begin
              entry.trip = (count == 10'd1023) ? 10'd1023 : count + 10'd1;
              entry.confidence = 0;
            end
            training.loop_write[k] = 1;
            training.loop_entry[k] = entry;
            count_now[k][row] = 0;
            loop_exits++;
          end
        end else if (block.generation[k] != generation_now[k][row]) begin
          // read before a replacement, so it trains nothing
          if (block.hit[k])
            stale_hits++;
          else if (outcome != block.presented[k])
            stale_misses++;
        end else if (outcome != block.presented[k]) begin
          if (block.age[k] == 0) begin
            loop_entry_t entry;
            entry.valid = 1;
            entry.tag = block.tag[31:6];
            entry.trip = 0;
            entry.confidence = 0;
            entry.age = 4'd15;
            entry.exit_direction = outcome;
            training.loop_write[k] = 1;
            training.loop_entry[k] = entry;
            count_now[k][row] = 0;
            generation_now[k][row] = !generation_now[k][row];
            replacements++;
          end else begin
            if (block.age[k] >= 4'd8)
              high_age_misses[block.id][k] = 1;
            training.loop_write[k] = 2;
            training.loop_entry[k] = '0;
            training.loop_entry[k].age = block.age[k] - 4'd1;
            age_writes++;
          end
        end
        training.count_write[k] = 1;
        training.retired_count[k] = count_now[k][row];
        training.generation[k] = generation_now[k][row];
      end
      pending.push_back(training);
    endfunction

    function void apply(bonito_bpu_training training);
      bit [4:0] row;
      history_tag[training.history_row] = training.history_tag;
      for (int k = 0; k < 4; k++)
        history_table[training.history_row][k] = training.history[k];
      row = training.loop_row;
      for (int k = 0; k < 4; k++) begin
        if (training.loop_write[k] == 1)
          loop_table[k][row] = training.loop_entry[k];
        else if (training.loop_write[k] == 2)
          loop_table[k][row].age = training.loop_entry[k].age;
        if (training.count_write[k]) begin
          count_seen[k][row] = training.retired_count[k];
          generation_seen[k][row] = training.generation[k];
        end
      end
    endfunction

    function bit [31:0] read_register(bit [9:0] address);
      case (address)
        10'h000: return 32'h4250_5501;
        10'h001: return {29'b0, control};
        10'h002: return {17'b0, 7'(occupancy), 7'b0, clear_done};
        10'h003: return {30'b0, error};
        10'h004: return lookups;
        10'h005: return flushes;
        10'h006: return overrides;
        10'h007: return trainings;
        default: return 0;
      endcase
    endfunction

    function void write_register(bit [9:0] address, bit [31:0] data);
      if (address == 10'h001)
        control = data[2:0];
      else if (address == 10'h003)
        error = error & ~data[1:0];
    endfunction

    // blocks from the retire pointer to the youngest presented before this cycle
    function void range_blocks(output bonito_bpu_block list [$]);
      list.delete();
      foreach (blocks[i]) begin
        if (blocks[i].squashed >= 0 || blocks[i].retired >= 0)
          continue;
        if (blocks[i].accepted + 5 > cycle - 1)
          break;
        list.push_back(blocks[i]);
      end
    endfunction

    function bit [63:0] range_ids();
      bonito_bpu_block list [$];
      range_blocks(list);
      range_ids = 0;
      foreach (list[i])
        range_ids[list[i].id] = 1;
    endfunction

    // first in-range block (the retire pointer), or null
    function bonito_bpu_block oldest_in_range();
      bonito_bpu_block list [$];
      range_blocks(list);
      return (list.size() > 0) ? list[0] : null;
    endfunction

    // ID of the oldest block not retired, else the ID that the next request gets
    function int retire_pointer();
      foreach (blocks[i])
        if (blocks[i].squashed < 0 && blocks[i].retired < 0)
          return blocks[i].id;
      return (last_id < 0) ? 0 : (last_id + 1) % depth;
    endfunction

    function bit idle();
      foreach (blocks[i])
        if (blocks[i].squashed < 0 && blocks[i].retired < 0)
          return 0;
      return pending.size() == 0;
    endfunction

  endclass

endpackage
