// Node index FIFO
module oit_bank_index_fifo
  import oit_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Index port
  input  logic                      idx_valid,
  input  logic [INDEX_W-1:0]        idx_data,
  output logic                      idx_req,

  // Frame restart
  input  logic                      clear,

  // Next-index registers of the lanes
  input  logic [LANES_PER_BANK-1:0] lane_want,
  output logic [LANES_PER_BANK-1:0] lane_load,
  output logic [INDEX_W-1:0]        lane_index
);

  localparam int PTR_W = $clog2(INDEX_CREDITS);
  localparam int COUNT_W = PTR_W + 1;

  // Hold requests for this long after a clear. The first request then leaves
  // the bank 18 cycles after the clear reaches its port, so the top must clear
  // its request count for the bank within that time.
  localparam int CLEAR_GAP = 16;

  // Port register
  logic               grant_valid;
  logic [INDEX_W-1:0] grant_index;

  always_ff @(posedge clk) begin
    if (!rst_n)
      grant_valid <= 1'b0;
    else
      grant_valid <= idx_valid;
  end

  always_ff @(posedge clk) begin
    grant_index <= idx_data;
  end

  // Index storage
  logic [INDEX_CREDITS-1:0][INDEX_W-1:0] fifo_index;
  logic [PTR_W-1:0]                      fifo_read;
  logic [PTR_W-1:0]                      fifo_write;
  logic [COUNT_W-1:0]                    fifo_count;
  logic [COUNT_W-1:0]                    requested;
  logic                                  fifo_pop;
  logic                                  ask;
  logic [4:0]                            gap;

  always_ff @(posedge clk) begin
    if (grant_valid)
      fifo_index[fifo_write] <= grant_index;
  end

  // Requests in flight and indices held never exceed the credits
  assign ask = gap == '0 && fifo_count + requested < COUNT_W'(INDEX_CREDITS);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
      requested <= '0;
    end else begin
      fifo_read <= fifo_read + PTR_W'(fifo_pop);
      fifo_write <= fifo_write + PTR_W'(grant_valid);
      fifo_count <= fifo_count + COUNT_W'(grant_valid) - COUNT_W'(fifo_pop);
      requested <= requested + COUNT_W'(ask) - COUNT_W'(grant_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      gap <= '0;
    else if (clear)
      gap <= 5'(CLEAR_GAP);
    else if (gap != '0)
      gap <= gap - 5'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      idx_req <= 1'b0;
    else
      idx_req <= ask;
  end

  // Hand one index a cycle to a waiting lane
  logic [LANES_PER_BANK-1:0] lane_load_grant;

  assign fifo_pop = fifo_count != '0 && lane_want != '0;

  oit_bank_arbiter #(
    .N (LANES_PER_BANK)
  ) u_lane_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (lane_want),
    .advance     (fifo_pop),
    .grant       (lane_load_grant),
    .grant_index ()
  );

  assign lane_load = fifo_count != '0 ? lane_load_grant : '0;
  assign lane_index = fifo_index[fifo_read];

endmodule
