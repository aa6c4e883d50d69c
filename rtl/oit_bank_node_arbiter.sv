// Node port arbiter
module oit_bank_node_arbiter
  import oit_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Node FIFOs of the lanes
  input  logic [LANES_PER_BANK-1:0]             lane_valid,
  input  logic [LANES_PER_BANK-1:0][NODE_W-1:0] lane_data,
  input  logic [LANES_PER_BANK-1:0][INDEX_W-1:0] lane_index,
  output logic [LANES_PER_BANK-1:0]             lane_pop,

  // Node port
  output logic                                  node_valid,
  output logic [NODE_W-1:0]                     node_data,
  output logic [INDEX_W-1:0]                    node_index,
  input  logic                                  node_credit,

  output logic                                  busy
);

  localparam int CREDIT_W = $clog2(NODE_CREDITS + 1);

  // Count queue-bank credits
  logic                credit_in;
  logic [CREDIT_W-1:0] credits;
  logic                send;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_in <= 1'b0;
    else
      credit_in <= node_credit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= CREDIT_W'(NODE_CREDITS);
    else
      credits <= credits + CREDIT_W'(credit_in) - CREDIT_W'(send);
  end

  // Take one node a cycle in turn
  logic [LANES_PER_BANK-1:0]         grant;
  logic [$clog2(LANES_PER_BANK)-1:0] grant_lane;

  assign send = lane_valid != '0 && credits != '0;
  assign lane_pop = send ? grant : '0;

  oit_bank_arbiter #(
    .N (LANES_PER_BANK)
  ) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (lane_valid),
    .advance     (send),
    .grant       (grant),
    .grant_index (grant_lane)
  );

  // Register the port
  always_ff @(posedge clk) begin
    if (!rst_n)
      node_valid <= 1'b0;
    else
      node_valid <= send;
  end

  // Load the payload without an enable to keep the send decision off the
  // wide mux, it is only read with node_valid
  always_ff @(posedge clk) begin
    node_data <= lane_data[grant_lane];
    node_index <= lane_index[grant_lane];
  end

  assign busy = node_valid;

endmodule
