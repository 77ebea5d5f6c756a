module bpu_ram #(
  parameter int ROWS = 128,
  parameter int WIDTH = 64,
  parameter bit MASKED = 1'b1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    read_enable,
  input  logic [$clog2(ROWS)-1:0] read_row,
  output logic [WIDTH-1:0]        read_data,
  input  logic                    write_enable,
  input  logic [$clog2(ROWS)-1:0] write_row,
  input  logic [WIDTH-1:0]        write_mask,
  input  logic [WIDTH-1:0]        write_data
);

  logic [WIDTH-1:0] macro_data;

  // macro by geometry
  generate
    if (ROWS == 128 && WIDTH == 64) begin : g_128x64
      fakeregfile_128x64 u_macro (
        .rdata_out (macro_data),
        .raddr_in  (read_row),
        .ren_in    (read_enable),
        .wdata_in  (write_data),
        .waddr_in  (write_row),
        .wen_in    (write_enable),
        .wmask_in  (write_mask),
        .rclk      (clk),
        .wclk      (clk)
      );
    end else if (ROWS == 64 && WIDTH == 64) begin : g_64x64
      fakeregfile_64x64 u_macro (
        .rdata_out (macro_data),
        .raddr_in  (read_row),
        .ren_in    (read_enable),
        .wdata_in  (write_data),
        .waddr_in  (write_row),
        .wen_in    (write_enable),
        .wmask_in  (write_mask),
        .rclk      (clk),
        .wclk      (clk)
      );
    end else if (ROWS == 32 && WIDTH == 46) begin : g_32x46
      fakeregfile_32x46 u_macro (
        .rdata_out (macro_data),
        .raddr_in  (read_row),
        .ren_in    (read_enable),
        .wdata_in  (write_data),
        .waddr_in  (write_row),
        .wen_in    (write_enable),
        .wmask_in  (write_mask),
        .rclk      (clk),
        .wclk      (clk)
      );
    end
  endgenerate

  // same-row write capture
  logic             write_hit;
  logic [WIDTH-1:0] held_mask;
  logic [WIDTH-1:0] held_data;
  logic [WIDTH-1:0] forward;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_hit <= 1'b0;
    end else begin
      write_hit <= read_enable && write_enable && (read_row == write_row);
    end
  end

  always_ff @(posedge clk) begin
    held_data <= write_data;
  end

  // A table written only in whole rows keeps no mask register.
  generate
    if (MASKED) begin : g_masked
      always_ff @(posedge clk) begin
        held_mask <= write_mask;
      end
    end else begin : g_whole_rows
      assign held_mask = {WIDTH{1'b1}};
    end
  endgenerate

  // The forward select comes from flops and settles while the macro is still
  // driving its output, so only one mux level follows the macro read data.
  assign forward = {WIDTH{write_hit}} & held_mask;
  assign read_data = (macro_data & ~forward) | (held_data & forward);

endmodule
