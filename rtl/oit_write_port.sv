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

  logic valid_q;
  logic load;
  logic data_clk;

  // Gate the output register with the asynchronous reset
  assign wr_valid = valid_q & rst_n_async;

  // Load a beat whenever the register is free or being taken, so a lone node never waits
  assign load = ~valid_q | (wr_valid & wr_ready);
  assign half_pop = {2{load}} & half_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      wr_mask <= '0;
    end else if (load) begin
      valid_q <= |half_valid;
      wr_mask <= half_valid;
    end
  end

  // Gate the wide data register, so that the late ready pin drives one gate
  oit_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    wr_addr <= half_addr;
    wr_data <= half_node;
  end

  assign empty = ~valid_q;

endmodule
