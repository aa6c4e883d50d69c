// Flush sequencer and idle status
module oit_flush_sequencer
  import oit_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush_request,
  input  logic [BANKS-1:0] stat_busy,
  input  logic [BANKS-1:0] stat_resident,
  input  logic             xbar_empty,
  input  logic             queue_empty,
  input  logic             axi_idle,
  output logic             flushing,
  output logic             cfg_flush,
  output logic             idle
);

  // Status and credit paths have equal latency by construction. Wait for eight quiet cycles anyway,
  // which also covers a beat taken while the stream gate was still falling.
  localparam int QUIET_CYCLES = 8;

  // Skip IDLE for the round trip of cfg_flush to the banks and their status back.
  localparam int EVICT_GAP = 8;

  // Every IDLE input must hold for four cycles, because stat_resident and queue_empty arrive through
  // different register stages and a node leaving a bank can briefly be counted by neither.
  localparam int IDLE_HOLD = 4;

  localparam logic [1:0] OFF = 2'd0;
  localparam logic [1:0] DRAIN = 2'd1;
  localparam logic [1:0] EVICT = 2'd2;
  localparam logic [1:0] FINISH = 2'd3;

  logic             xbar_empty_seen;
  logic             queue_empty_seen;
  logic [BANKS-1:0] busy_seen;
  logic [BANKS-1:0] resident_seen;

  // Register the status inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_empty_seen <= 1'b0;
      queue_empty_seen <= 1'b0;
      busy_seen <= '1;
      resident_seen <= '1;
    end else begin
      xbar_empty_seen <= xbar_empty;
      queue_empty_seen <= queue_empty;
      busy_seen <= stat_busy;
      resident_seen <= stat_resident;
    end
  end

  // Idle filter
  logic       idle_now;
  logic [2:0] idle_run;

  assign idle_now = !(|resident_seen) && xbar_empty_seen && queue_empty_seen && axi_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_run <= '0;
      idle <= 1'b0;
    end else if (!idle_now) begin
      idle_run <= '0;
      idle <= 1'b0;
    end else if (idle_run != 3'(IDLE_HOLD)) begin
      idle_run <= idle_run + 1'b1;
      idle <= (idle_run == 3'(IDLE_HOLD - 1));
    end
  end

  // Flush steps
  logic [1:0] state;
  logic [2:0] step_count;
  logic       quiet;

  assign quiet = xbar_empty_seen && !(|busy_seen);
  assign flushing = (state != OFF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= OFF;
      step_count <= '0;
      cfg_flush <= 1'b0;
    end else begin
      cfg_flush <= 1'b0;
      case (state)
        OFF: begin
          if (flush_request) begin
            state <= DRAIN;
            step_count <= '0;
          end
        end
        DRAIN: begin
          if (!quiet) begin
            step_count <= '0;
          end else if (step_count == 3'(QUIET_CYCLES - 1)) begin
            state <= EVICT;
            step_count <= '0;
            cfg_flush <= 1'b1;
          end else begin
            step_count <= step_count + 1'b1;
          end
        end
        EVICT: begin
          if (step_count == 3'(EVICT_GAP - 1)) begin
            state <= FINISH;
          end else begin
            step_count <= step_count + 1'b1;
          end
        end
        default: begin
          if (idle) begin
            state <= OFF;
          end
        end
      endcase
    end
  end

endmodule
