module bpu_loop_counters (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [4:0]      lookup_row,
  output logic [3:0][9:0] lookup_count,
  output logic [3:0]      lookup_generation,

  input  logic [4:0]      train_read_row,
  output logic [3:0][9:0] train_count,
  output logic [3:0]      train_generation,
  input  logic [4:0]      train_write_row,
  input  logic [3:0]      count_write,
  input  logic [3:0][9:0] count_value,
  input  logic [3:0]      generation_toggle
);

  logic [9:0] count [4][32];
  logic       generation [4][32];

  for (genvar k = 0; k < 4; k++) begin : g_slot
    for (genvar e = 0; e < 32; e++) begin : g_entry
      logic       entry_clk;
      logic       write_here;
      logic [9:0] stored_count;
      logic       stored_generation;

      assign write_here = (count_write[k] || generation_toggle[k]) && train_write_row == 5'(e);

      bpu_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_here || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (!rst_n) begin
          stored_count <= 10'd0;
          stored_generation <= 1'b0;
        end else begin
          if (count_write[k]) begin
            stored_count <= count_value[k];
          end
          if (generation_toggle[k]) begin
            stored_generation <= !stored_generation;
          end
        end
      end

      assign count[k][e] = stored_count;
      assign generation[k][e] = stored_generation;
    end

    assign lookup_count[k] = count[k][lookup_row];
    assign lookup_generation[k] = generation[k][lookup_row];
    assign train_count[k] = count[k][train_read_row];
    assign train_generation[k] = generation[k][train_read_row];
  end

endmodule
