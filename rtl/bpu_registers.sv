module bpu_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] acknowledge_data,
  input  logic        event_lookup,
  input  logic        event_flush,
  input  logic        event_override,
  input  logic        event_training,
  input  logic        error_retire,
  input  logic        error_flush,
  input  logic        clear_done,
  input  logic [6:0]  occupancy,
  output logic        predict_enable,
  output logic        loop_enable,
  output logic        train_enable
);

  localparam logic [31:0] BLOCK_ID = 32'h4250_5501;

  localparam logic [2:0] ADDR_ID = 3'd0;
  localparam logic [2:0] ADDR_CTRL = 3'd1;
  localparam logic [2:0] ADDR_STATUS = 3'd2;
  localparam logic [2:0] ADDR_ERROR = 3'd3;
  localparam logic [2:0] ADDR_LOOKUPS = 3'd4;
  localparam logic [2:0] ADDR_FLUSHES = 3'd5;
  localparam logic [2:0] ADDR_OVERRIDES = 3'd6;
  localparam logic [2:0] ADDR_TRAININGS = 3'd7;

  // The request synchronizer and the acknowledge stay out of rst_n on purpose.
  // An acknowledge cut short by rst_n could answer the reg_clk side and then be
  // raised again for the same request, which would answer the next one. Both
  // clear by themselves once the request is low.
  logic request_seen;
  logic start;
  logic pending;

  bpu_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  assign start = request_seen && !pending && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= start;
    end
  end

  // An access whose request falls while it is pending is still performed, but
  // is not acknowledged, so the acknowledge only ever answers a live request.
  always_ff @(posedge clk) begin
    acknowledge <= request_seen && ((pending && rst_n) || acknowledge);
  end

  // The request fields cross from reg_clk here. They have been stable since
  // the request was raised, and are loaded only on start.
  logic        access_write;
  logic [9:0]  access_address;
  logic [2:0]  access_data;
  logic [28:0] unused_request_data;

  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data[2:0];
    end
  end

  assign unused_request_data = request_data[31:3];

  // decode
  logic       in_map;
  logic [2:0] offset;
  logic       write_ctrl;
  logic       write_error;

  assign in_map = access_address[9:3] == 7'd0;
  assign offset = access_address[2:0];
  assign write_ctrl = pending && access_write && in_map && offset == ADDR_CTRL;
  assign write_error = pending && access_write && in_map && offset == ADDR_ERROR;

  // event and error pulses, registered before use
  logic event_lookup_q;
  logic event_flush_q;
  logic event_override_q;
  logic event_training_q;
  logic error_retire_q;
  logic error_flush_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_lookup_q <= 1'b0;
      event_flush_q <= 1'b0;
      event_override_q <= 1'b0;
      event_training_q <= 1'b0;
      error_retire_q <= 1'b0;
      error_flush_q <= 1'b0;
    end else begin
      event_lookup_q <= event_lookup;
      event_flush_q <= event_flush;
      event_override_q <= event_override;
      event_training_q <= event_training;
      error_retire_q <= error_retire;
      error_flush_q <= error_flush;
    end
  end

  // CTRL
  logic [2:0] ctrl;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl <= 3'b111;
    end else if (write_ctrl) begin
      ctrl <= access_data;
    end
  end

  assign predict_enable = ctrl[0];
  assign loop_enable = ctrl[1];
  assign train_enable = ctrl[2];

  // ERROR, a set wins over a clear in the same cycle
  logic [1:0] error_bits;
  logic [1:0] error_clear;
  logic [1:0] error_set;

  assign error_clear = write_error ? access_data[1:0] : 2'b00;
  assign error_set = {error_flush_q, error_retire_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_bits <= 2'b00;
    end else begin
      error_bits <= (error_bits & ~error_clear) | error_set;
    end
  end

  // event counters
  logic [31:0] lookups;
  logic [31:0] flushes;
  logic [31:0] overrides;
  logic [31:0] trainings;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookups <= '0;
      flushes <= '0;
      overrides <= '0;
      trainings <= '0;
    end else begin
      lookups <= lookups + {31'd0, event_lookup_q};
      flushes <= flushes + {31'd0, event_flush_q};
      overrides <= overrides + {31'd0, event_override_q};
      trainings <= trainings + {31'd0, event_training_q};
    end
  end

  // read mux
  logic [31:0] selected;

  always_comb begin
    case (offset)
      ADDR_ID: selected = BLOCK_ID;
      ADDR_CTRL: selected = {29'd0, ctrl};
      ADDR_STATUS: selected = {17'd0, occupancy, 7'd0, clear_done};
      ADDR_ERROR: selected = {30'd0, error_bits};
      ADDR_LOOKUPS: selected = lookups;
      ADDR_FLUSHES: selected = flushes;
      ADDR_OVERRIDES: selected = overrides;
      ADDR_TRAININGS: selected = trainings;
    endcase
  end

  // Read data is loaded with the access and held until the next one, so it
  // is stable whenever the acknowledge is high. Writes return zero.
  always_ff @(posedge clk) begin
    if (pending) begin
      acknowledge_data <= (in_map && !access_write) ? selected : '0;
    end
  end

endmodule
