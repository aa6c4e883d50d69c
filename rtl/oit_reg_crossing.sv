// Register access crossing
module oit_reg_crossing (
  // Fabric side
  input  logic        hclk,
  input  logic        fabric_rst_n,
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [3:0]  request_addr,
  input  logic [31:0] request_wdata,
  output logic        request_done,
  output logic        request_error,
  output logic [31:0] request_rdata,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        access,
  output logic        access_write,
  output logic [3:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // The core ignores requests for this many cycles after reset, so that the fabric has seen
  // core_ready fall and withdrawn its request first (3 hclk + 3 clk, about 8.6 ns, against 13.9 ns).
  localparam int READY_DELAY = 16;

  // After a fabric reset, wait this many hclk cycles before a new request, so that the core has
  // answered a request withdrawn by the reset before the held data changes or a new ack is awaited.
  localparam int SETTLE_CYCLES = 4;

  localparam logic [1:0] SETTLE = 2'd0;
  localparam logic [1:0] READY = 2'd1;
  localparam logic [1:0] REQUEST = 2'd2;
  localparam logic [1:0] RELEASE = 2'd3;

  logic        request;
  logic        acknowledge;
  logic        core_ready;
  logic        request_core;
  logic        acknowledge_fabric;
  logic        core_ready_fabric;
  logic [1:0]  state;
  logic [1:0]  settle_count;
  logic        start;
  logic        held_write;
  logic [3:0]  held_addr;
  logic [31:0] held_wdata;
  logic [31:0] held_rdata;

  // Synchronizers
  oit_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  oit_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_fabric)
  );

  oit_sync u_ready_sync (
    .clk (hclk),
    .d   (core_ready),
    .q   (core_ready_fabric)
  );

  // Fabric handshake
  assign start = (state == READY) && request_valid && core_ready_fabric && !acknowledge_fabric;
  assign request_done = (state == REQUEST) && core_ready_fabric && acknowledge_fabric;
  assign request_error = request_valid && !core_ready_fabric && ((state == READY) || (state == REQUEST));
  assign request_rdata = held_rdata;

  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      state <= SETTLE;
      settle_count <= 2'(SETTLE_CYCLES - 1);
      request <= 1'b0;
    end else begin
      case (state)
        SETTLE: begin
          if (settle_count != 2'd0) begin
            settle_count <= settle_count - 1'b1;
          end else if (!acknowledge_fabric) begin
            state <= READY;
          end
        end
        READY: begin
          if (start) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (!core_ready_fabric || acknowledge_fabric) begin
            request <= 1'b0;
            state <= RELEASE;
          end
        end
        default: begin
          if (!acknowledge_fabric) begin
            state <= READY;
          end
        end
      endcase
    end
  end

  // Held request, no reset so that a fabric reset cannot change it under the core
  always_ff @(posedge hclk) begin
    if (start) begin
      held_write <= request_write;
      held_addr <= request_addr;
      held_wdata <= request_wdata;
    end
  end

  assign access_write = held_write;
  assign access_addr = held_addr;
  assign access_wdata = held_wdata;

  // Core readiness after reset
  logic [3:0] ready_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_count <= '0;
      core_ready <= 1'b0;
    end else if (!core_ready) begin
      ready_count <= ready_count + 1'b1;
      core_ready <= (ready_count == 4'(READY_DELAY - 1));
    end
  end

  // Core handshake, one access per request
  assign access = core_ready && request_core && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_core) begin
      acknowledge <= 1'b0;
    end
  end

  // Held read data, no reset
  always_ff @(posedge clk) begin
    if (access) begin
      held_rdata <= access_rdata;
    end
  end

endmodule
