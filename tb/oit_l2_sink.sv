// L2 write-port sink
module oit_l2_sink
  import oit_pkg::*;
  import oit_tb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port,
  input  logic                wr_valid,
  output logic                wr_ready,
  input  logic [1:0]          wr_mask,
  input  logic [2*ADDR_W-1:0] wr_addr,
  input  logic [2*NODE_W-1:0] wr_data
);

  timeunit 1ns;
  timeprecision 1ps;

  logic                held;
  logic [1:0]          held_mask;
  logic [2*ADDR_W-1:0] held_addr;
  logic [2*NODE_W-1:0] held_data;

  initial begin
    wr_ready = 1'b0;
    held = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      held = 1'b0;
    end else begin

      // Check a stalled beat stays put
      if (held && (!wr_valid || wr_mask != held_mask || wr_addr != held_addr || wr_data != held_data))
        fail($sformatf("wr%0d beat changed or withdrawn while not ready", port));

      // Store the nodes of a taken beat
      if (wr_valid && wr_ready) begin
        if (wr_mask == 2'b00)
          fail($sformatf("wr%0d valid with an empty mask", port));
        for (int half = 0; half < 2; half++) begin
          if (wr_mask[half])
            store_node(int'(port), half, wr_addr[ADDR_W * half +: ADDR_W], wr_data[NODE_W * half +: NODE_W]);
        end
      end

      if (wr_valid && latency_armed && latency_seen == 0)
        latency_seen = cycle;
      held = wr_valid && !wr_ready;
      held_mask = wr_mask;
      held_addr = wr_addr;
      held_data = wr_data;
    end
  end

  // Random or held-off ready
  always @(negedge clk) begin
    wr_ready = !wr_hold[port] && (($urandom % 100) < wr_ready_pct[port]);
  end

endmodule
