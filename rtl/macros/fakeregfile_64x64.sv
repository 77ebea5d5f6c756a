module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic        ren_in,
  input  logic [63:0] wdata_in,
  input  logic [5:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [63:0] rows [0:63];

  // masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      rows[waddr_in] <= (rows[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // registered read, old contents on a same-edge write
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= rows[raddr_in];
    end
  end

endmodule
