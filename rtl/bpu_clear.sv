module bpu_clear (
  input  logic       clk,
  input  logic       rst_n,
  output logic       clear_active,
  output logic [6:0] clear_row,
  output logic       clear_ready,
  output logic       clear_done
);

  // The first cycle out of reset only arms the sweep, so rows are written
  // in the 128 cycles that follow it.
  logic armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
      clear_active <= 1'b0;
      clear_row <= 7'd0;
      clear_done <= 1'b0;
    end else begin
      armed <= 1'b0;
      if (armed) begin
        clear_active <= 1'b1;
      end else if (clear_active && clear_row == 7'd127) begin
        clear_active <= 1'b0;
        clear_done <= 1'b1;
      end
      if (clear_active) begin
        clear_row <= clear_row + 7'd1;
      end
    end
  end

  // flow control may open in the cycle after the last row
  assign clear_ready = clear_done || (clear_active && clear_row == 7'd127);

endmodule
