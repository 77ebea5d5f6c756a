module bpu_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data
);

  // The acknowledge synchronizer is left out of reg_rst_n on purpose. Reset to
  // zero it would read low right after reg_rst_n even while the clk side still
  // holds the acknowledge of an aborted request.
  logic acknowledge_seen;

  bpu_sync u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // After reg_rst_n no request is forwarded for three cycles. The clk side may
  // still capture or acknowledge an aborted request shortly after the reset,
  // and this wait lets the synchronizer show it before the low is trusted.
  logic [2:0] settle;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      settle <= 3'b000;
    end else begin
      settle <= {settle[1:0], 1'b1};
    end
  end

  // A new request waits until the acknowledge of the previous one reads low,
  // so a stale acknowledge never answers it.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req && settle[2] && (request || !acknowledge_seen);
    end
  end

  // request fields, held while the request is up and during the settle wait
  always_ff @(posedge reg_clk) begin
    if (!request && settle[2]) begin
      request_write <= reg_write;
      request_address <= reg_addr;
      request_data <= reg_wdata;
    end
  end

  // acknowledge and read data
  logic answered;

  assign answered = request && acknowledge_seen;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= answered;
    end
  end

  // read data, taken once when the acknowledge is first seen
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n || !answered) begin
      reg_rdata <= '0;
    end else if (!reg_ack) begin
      reg_rdata <= acknowledge_data;
    end
  end

endmodule
