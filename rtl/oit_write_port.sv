// L2 write port
module oit_write_port
  import oit_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_n_async,
  input  logic                scan_en,

  // Heads of the two queue banks, half h from slice h
  input  logic [1:0]          half_valid,
  input  logic [2*NODE_W-1:0] half_node,
  input  logic [2*ADDR_W-1:0] half_addr,
  output logic [1:0]          half_pop,

  // Port pins
  output logic                wr_valid,
  input  logic                wr_ready,
  output logic [1:0]          wr_mask,
  output logic [2*ADDR_W-1:0] wr_addr,
  output logic [2*NODE_W-1:0] wr_data,

  output logic                empty
);

  logic                valid_q;
  logic                skid_valid_q;
  logic [1:0]          skid_mask_q;
  logic [2*ADDR_W-1:0] skid_addr_q;
  logic [2*NODE_W-1:0] skid_data_q;
  logic                reset;
  logic                take;
  logic                free;
  logic                arriving;
  logic                out_clk;
  logic                skid_clk;

  // Clear the handshake flops from the synchronizer output too, so that they are known one edge after
  // rst_n falls and not only once the registered reset copy arrives
  assign reset = ~rst_n | ~rst_n_async;

  // Gate the output register with the asynchronous reset
  assign wr_valid = valid_q & rst_n_async;

  // Pop the queue banks whenever the skid register is empty. The pop is then a registered decision,
  // because the ready pin arrives too late to reach the queue-bank pointers in the same cycle.
  assign half_pop = {2{~skid_valid_q}} & half_valid;
  assign arriving = ~skid_valid_q & (|half_valid);

  // Refill the output register when it is empty or taken, from the skid register first
  assign take = wr_valid & wr_ready;
  assign free = ~valid_q | take;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      wr_mask <= '0;
    end else begin
      if (free) begin
        valid_q <= skid_valid_q | arriving;
        wr_mask <= skid_valid_q ? skid_mask_q : half_valid;
        skid_valid_q <= 1'b0;
      end else if (arriving) begin
        skid_valid_q <= 1'b1;
      end
    end
  end

  // Load the skid register on every pop; it only counts while skid_valid_q is set
  always_ff @(posedge clk) begin
    if (arriving) begin
      skid_mask_q <= half_valid;
    end
  end

  // Gate the wide registers, so that the ready pin drives one clock gate
  oit_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (free),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  oit_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (arriving),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    wr_addr <= skid_valid_q ? skid_addr_q : half_addr;
    wr_data <= skid_valid_q ? skid_data_q : half_node;
  end

  always_ff @(posedge skid_clk) begin
    skid_addr_q <= half_addr;
    skid_data_q <= half_node;
  end

  assign empty = ~valid_q & ~skid_valid_q;

endmodule
