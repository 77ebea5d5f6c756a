module bonito_bpu #(
  parameter int QUEUE_DEPTH = 38
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fetch_valid,
  input  logic [42:0] fetch_addr,
  input  logic [7:0]  fetch_mask,
  output logic        fetch_ready,
  output logic        pred_valid,
  output logic [5:0]  pred_qid,
  output logic [3:0]  pred_taken,
  output logic [3:0]  pred_slots,
  output logic [3:0]  pred_loop,
  input  logic        retire_valid,
  input  logic [5:0]  retire_qid,
  input  logic [3:0]  retire_slots,
  input  logic [3:0]  retire_taken,
  input  logic        flush_valid,
  input  logic [5:0]  flush_qid,
  input  logic [1:0]  flush_slot,
  input  logic        flush_taken,
  input  logic        flush_correct,
  input  logic [3:0]  flush_slots,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched after placement.
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 8'd0;

  // register port
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] acknowledge_data;
  logic        predict_enable;
  logic        loop_enable;
  logic        train_enable;
  logic [6:0]  occupancy;
  logic        clear_active;
  logic [6:0]  clear_row;
  logic        clear_ready;
  logic        clear_done;

  bpu_reg_port u_reg_port (
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .acknowledge_data (acknowledge_data)
  );

  logic lookup_valid;
  logic squash;
  logic train_valid;
  logic error_retire;
  logic error_flush;

  bpu_registers u_registers (
    .clk              (clk),
    .rst_n            (rst_n),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .acknowledge_data (acknowledge_data),
    .event_lookup     (lookup_valid),
    .event_flush      (squash),
    .event_override   (pred_valid && (|pred_loop)),
    .event_training   (train_valid),
    .error_retire     (error_retire),
    .error_flush      (error_flush),
    .clear_done       (clear_done),
    .occupancy        (occupancy),
    .predict_enable   (predict_enable),
    .loop_enable      (loop_enable),
    .train_enable     (train_enable)
  );

  // table clear after reset
  bpu_clear u_clear (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear_active (clear_active),
    .clear_row    (clear_row),
    .clear_ready  (clear_ready),
    .clear_done   (clear_done)
  );

  // lookup pipeline
  logic             flush_now;
  logic [31:0]      lookup_tag;
  logic [5:0]       lookup_id;
  logic [1:0]       history_read_enable;
  logic [6:0]       history_read_row;
  logic [63:0]      history_data0;
  logic [63:0]      history_data1;
  logic             loop_read_enable;
  logic [4:0]       loop_read_row;
  logic [3:0][45:0] loop_data;
  logic             queue_hit;
  logic [3:0][9:0]  queue_history;
  logic [3:0][9:0]  queue_count;
  logic [3:0]       queue_direction;
  logic [3:0]       queue_active;
  logic [3:0]       queue_exit;
  logic [4:0]       lookup_counter_row;
  logic [3:0][9:0]  retired_count;
  logic [3:0]       retired_generation;
  logic             pattern_read_enable;
  logic [3:0][6:0]  pattern_read_row;
  logic [3:0][63:0] pattern_data;
  logic             entry_write;
  logic [5:0]       entry_id;
  logic [31:0]      entry_tag;
  logic [3:0][9:0]  entry_history;
  logic [3:0][9:0]  entry_count;
  logic [3:0]       entry_direction;
  logic [3:0]       entry_active;
  logic [3:0]       entry_exit;
  logic [3:0][3:0]  entry_age;
  logic [3:0]       entry_generation;
  logic [63:0]      index_write_data;
  logic [63:0]      checkpoint_write_data;

  bpu_lookup u_lookup (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .predict_enable        (predict_enable),
    .loop_enable           (loop_enable),
    .fetch_valid           (fetch_valid),
    .fetch_addr            (fetch_addr),
    .fetch_mask            (fetch_mask),
    .fetch_ready           (fetch_ready),
    .squash                (squash),
    .flush_now             (flush_now),
    .lookup_valid          (lookup_valid),
    .lookup_tag            (lookup_tag),
    .history_read_enable   (history_read_enable),
    .history_read_row      (history_read_row),
    .history_data0         (history_data0),
    .history_data1         (history_data1),
    .loop_read_enable      (loop_read_enable),
    .loop_read_row         (loop_read_row),
    .loop_data             (loop_data),
    .lookup_id             (lookup_id),
    .queue_hit             (queue_hit),
    .queue_history         (queue_history),
    .queue_count           (queue_count),
    .queue_direction       (queue_direction),
    .queue_active          (queue_active),
    .queue_exit            (queue_exit),
    .counter_row           (lookup_counter_row),
    .retired_count         (retired_count),
    .retired_generation    (retired_generation),
    .pattern_read_enable   (pattern_read_enable),
    .pattern_read_row      (pattern_read_row),
    .pattern_data          (pattern_data),
    .entry_write           (entry_write),
    .entry_id              (entry_id),
    .entry_tag             (entry_tag),
    .entry_history         (entry_history),
    .entry_count           (entry_count),
    .entry_direction       (entry_direction),
    .entry_active          (entry_active),
    .entry_exit            (entry_exit),
    .entry_age             (entry_age),
    .entry_generation      (entry_generation),
    .index_write_data      (index_write_data),
    .checkpoint_write_data (checkpoint_write_data),
    .pred_valid            (pred_valid),
    .pred_qid              (pred_qid),
    .pred_taken            (pred_taken),
    .pred_slots            (pred_slots),
    .pred_loop             (pred_loop)
  );

  // prediction queue, retire and flush ports
  logic [5:0]      train_id;
  logic [3:0]      train_slots;
  logic [3:0]      train_taken;
  logic [3:0]      train_active;
  logic [31:0]     train_tag;
  logic [3:0][9:0] train_history;
  logic [3:0][3:0] train_age;
  logic [3:0]      train_generation;
  logic            free_valid;
  logic [5:0]      free_id;

  bpu_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .clear_ready      (clear_ready),
    .lookup_valid     (lookup_valid),
    .lookup_tag       (lookup_tag),
    .lookup_id        (lookup_id),
    .queue_hit        (queue_hit),
    .queue_history    (queue_history),
    .queue_count      (queue_count),
    .queue_direction  (queue_direction),
    .queue_active     (queue_active),
    .queue_exit       (queue_exit),
    .entry_write      (entry_write),
    .entry_id         (entry_id),
    .entry_tag        (entry_tag),
    .entry_history    (entry_history),
    .entry_count      (entry_count),
    .entry_direction  (entry_direction),
    .entry_active     (entry_active),
    .entry_exit       (entry_exit),
    .entry_age        (entry_age),
    .entry_generation (entry_generation),
    .retire_valid     (retire_valid),
    .retire_qid       (retire_qid),
    .retire_slots     (retire_slots),
    .retire_taken     (retire_taken),
    .flush_valid      (flush_valid),
    .flush_qid        (flush_qid),
    .flush_slot       (flush_slot),
    .flush_taken      (flush_taken),
    .flush_correct    (flush_correct),
    .flush_slots      (flush_slots),
    .squash           (squash),
    .flush_now        (flush_now),
    .error_retire     (error_retire),
    .error_flush      (error_flush),
    .train_valid      (train_valid),
    .train_id         (train_id),
    .train_slots      (train_slots),
    .train_taken      (train_taken),
    .train_active     (train_active),
    .train_tag        (train_tag),
    .train_history    (train_history),
    .train_age        (train_age),
    .train_generation (train_generation),
    .free_valid       (free_valid),
    .free_id          (free_id),
    .fetch_ready      (fetch_ready),
    .occupancy        (occupancy)
  );

  // retired loop counts and generation bits
  logic [4:0]      counter_read_row;
  logic [4:0]      counter_write_row;
  logic [3:0][9:0] stored_count;
  logic [3:0]      stored_generation;
  logic [3:0]      count_write;
  logic [3:0][9:0] count_value;
  logic [3:0]      generation_toggle;

  bpu_loop_counters u_loop_counters (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .lookup_row        (lookup_counter_row),
    .lookup_count      (retired_count),
    .lookup_generation (retired_generation),
    .train_read_row    (counter_read_row),
    .train_count       (stored_count),
    .train_generation  (stored_generation),
    .train_write_row   (counter_write_row),
    .count_write       (count_write),
    .count_value       (count_value),
    .generation_toggle (generation_toggle)
  );

  // training
  logic             checkpoint_read_enable;
  logic [5:0]       checkpoint_read_row;
  logic [63:0]      index_data;
  logic [63:0]      checkpoint_data;
  logic [1:0]       history_write_enable;
  logic [6:0]       history_write_row;
  logic [63:0]      history_write_data;
  logic [3:0]       pattern_write_enable;
  logic [3:0][6:0]  pattern_write_row;
  logic [3:0][63:0] pattern_write_mask;
  logic [3:0][63:0] pattern_write_data;
  logic [3:0]       loop_write_enable;
  logic [4:0]       loop_write_row;
  logic [3:0][45:0] loop_write_mask;
  logic [3:0][45:0] loop_write_data;

  bpu_training u_training (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .train_enable           (train_enable),
    .clear_active           (clear_active),
    .clear_row              (clear_row),
    .train_valid            (train_valid),
    .train_id               (train_id),
    .train_slots            (train_slots),
    .train_taken            (train_taken),
    .train_active           (train_active),
    .train_tag              (train_tag),
    .train_history          (train_history),
    .train_age              (train_age),
    .train_generation       (train_generation),
    .checkpoint_read_enable (checkpoint_read_enable),
    .checkpoint_read_row    (checkpoint_read_row),
    .index_data             (index_data),
    .checkpoint_data        (checkpoint_data),
    .counter_read_row       (counter_read_row),
    .stored_count           (stored_count),
    .stored_generation      (stored_generation),
    .counter_write_row      (counter_write_row),
    .count_write            (count_write),
    .count_value            (count_value),
    .generation_toggle      (generation_toggle),
    .history_write_enable   (history_write_enable),
    .history_write_row      (history_write_row),
    .history_write_data     (history_write_data),
    .pattern_write_enable   (pattern_write_enable),
    .pattern_write_row      (pattern_write_row),
    .pattern_write_mask     (pattern_write_mask),
    .pattern_write_data     (pattern_write_data),
    .loop_write_enable      (loop_write_enable),
    .loop_write_row         (loop_write_row),
    .loop_write_mask        (loop_write_mask),
    .loop_write_data        (loop_write_data),
    .free_valid             (free_valid),
    .free_id                (free_id)
  );

  // history table, banked on tag bit 0
  bpu_ram #(
    .ROWS   (128),
    .WIDTH  (64),
    .MASKED (1'b0)
  ) u_lht0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (history_read_enable[0]),
    .read_row     (history_read_row),
    .read_data    (history_data0),
    .write_enable (history_write_enable[0]),
    .write_row    (history_write_row),
    .write_mask   ({64{1'b1}}),
    .write_data   (history_write_data)
  );

  bpu_ram #(
    .ROWS   (128),
    .WIDTH  (64),
    .MASKED (1'b0)
  ) u_lht1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (history_read_enable[1]),
    .read_row     (history_read_row),
    .read_data    (history_data1),
    .write_enable (history_write_enable[1]),
    .write_row    (history_write_row),
    .write_mask   ({64{1'b1}}),
    .write_data   (history_write_data)
  );

  // pattern tables, one per slot
  bpu_ram #(
    .ROWS  (128),
    .WIDTH (64)
  ) u_pht0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (pattern_read_enable),
    .read_row     (pattern_read_row[0]),
    .read_data    (pattern_data[0]),
    .write_enable (pattern_write_enable[0]),
    .write_row    (pattern_write_row[0]),
    .write_mask   (pattern_write_mask[0]),
    .write_data   (pattern_write_data[0])
  );

  bpu_ram #(
    .ROWS  (128),
    .WIDTH (64)
  ) u_pht1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (pattern_read_enable),
    .read_row     (pattern_read_row[1]),
    .read_data    (pattern_data[1]),
    .write_enable (pattern_write_enable[1]),
    .write_row    (pattern_write_row[1]),
    .write_mask   (pattern_write_mask[1]),
    .write_data   (pattern_write_data[1])
  );

  bpu_ram #(
    .ROWS  (128),
    .WIDTH (64)
  ) u_pht2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (pattern_read_enable),
    .read_row     (pattern_read_row[2]),
    .read_data    (pattern_data[2]),
    .write_enable (pattern_write_enable[2]),
    .write_row    (pattern_write_row[2]),
    .write_mask   (pattern_write_mask[2]),
    .write_data   (pattern_write_data[2])
  );

  bpu_ram #(
    .ROWS  (128),
    .WIDTH (64)
  ) u_pht3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (pattern_read_enable),
    .read_row     (pattern_read_row[3]),
    .read_data    (pattern_data[3]),
    .write_enable (pattern_write_enable[3]),
    .write_row    (pattern_write_row[3]),
    .write_mask   (pattern_write_mask[3]),
    .write_data   (pattern_write_data[3])
  );

  // prediction checkpoints by queue ID
  bpu_ram #(
    .ROWS   (64),
    .WIDTH  (64),
    .MASKED (1'b0)
  ) u_queue_index (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (checkpoint_read_enable),
    .read_row     (checkpoint_read_row),
    .read_data    (index_data),
    .write_enable (entry_write),
    .write_row    (entry_id),
    .write_mask   ({64{1'b1}}),
    .write_data   (index_write_data)
  );

  bpu_ram #(
    .ROWS   (64),
    .WIDTH  (64),
    .MASKED (1'b0)
  ) u_queue_loop (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (checkpoint_read_enable),
    .read_row     (checkpoint_read_row),
    .read_data    (checkpoint_data),
    .write_enable (entry_write),
    .write_row    (entry_id),
    .write_mask   ({64{1'b1}}),
    .write_data   (checkpoint_write_data)
  );

  // loop tables, one per slot
  bpu_ram #(
    .ROWS  (32),
    .WIDTH (46)
  ) u_loop0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (loop_read_enable),
    .read_row     (loop_read_row),
    .read_data    (loop_data[0]),
    .write_enable (loop_write_enable[0]),
    .write_row    (loop_write_row),
    .write_mask   (loop_write_mask[0]),
    .write_data   (loop_write_data[0])
  );

  bpu_ram #(
    .ROWS  (32),
    .WIDTH (46)
  ) u_loop1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (loop_read_enable),
    .read_row     (loop_read_row),
    .read_data    (loop_data[1]),
    .write_enable (loop_write_enable[1]),
    .write_row    (loop_write_row),
    .write_mask   (loop_write_mask[1]),
    .write_data   (loop_write_data[1])
  );

  bpu_ram #(
    .ROWS  (32),
    .WIDTH (46)
  ) u_loop2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (loop_read_enable),
    .read_row     (loop_read_row),
    .read_data    (loop_data[2]),
    .write_enable (loop_write_enable[2]),
    .write_row    (loop_write_row),
    .write_mask   (loop_write_mask[2]),
    .write_data   (loop_write_data[2])
  );

  bpu_ram #(
    .ROWS  (32),
    .WIDTH (46)
  ) u_loop3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (loop_read_enable),
    .read_row     (loop_read_row),
    .read_data    (loop_data[3]),
    .write_enable (loop_write_enable[3]),
    .write_row    (loop_write_row),
    .write_mask   (loop_write_mask[3]),
    .write_data   (loop_write_data[3])
  );

endmodule
