// Bank port register stage
module oit_port_stage
  import oit_pkg::*;
(
  input  logic                             clk,

  // Reset, passed on one stage later
  input  logic                             top_rst_n,
  output logic                             bank_rst_n,

  // Lane ports
  input  logic [LANES_PER_BANK-1:0]        top_lane_valid,
  input  logic [LANES_PER_BANK*FRAG_W-1:0] top_lane_data,
  output logic [LANES_PER_BANK-1:0]        bank_lane_valid,
  output logic [LANES_PER_BANK*FRAG_W-1:0] bank_lane_data,
  input  logic [LANES_PER_BANK-1:0]        bank_lane_credit,
  output logic [LANES_PER_BANK-1:0]        top_lane_credit,

  // Node indices
  input  logic                             top_idx_valid,
  input  logic [INDEX_W-1:0]               top_idx_data,
  output logic                             bank_idx_valid,
  output logic [INDEX_W-1:0]               bank_idx_data,
  input  logic                             bank_idx_req,
  output logic                             top_idx_req,

  // Node port
  input  logic                             bank_node_valid,
  input  logic [NODE_W-1:0]                bank_node_data,
  input  logic [INDEX_W-1:0]               bank_node_index,
  output logic                             top_node_valid,
  output logic [NODE_W-1:0]                top_node_data,
  output logic [INDEX_W-1:0]               top_node_index,
  input  logic                             top_node_credit,
  output logic                             bank_node_credit,

  // Head-tile requests and write data
  input  logic                             bank_tile_req_valid,
  input  logic                             bank_tile_req_write,
  input  logic [1:0]                       bank_tile_req_slot,
  input  logic [TILE_W-1:0]                bank_tile_req_tile,
  output logic                             top_tile_req_valid,
  output logic                             top_tile_req_write,
  output logic [1:0]                       top_tile_req_slot,
  output logic [TILE_W-1:0]                top_tile_req_tile,
  input  logic                             bank_tile_wdata_valid,
  input  logic [255:0]                     bank_tile_wdata,
  output logic                             top_tile_wdata_valid,
  output logic [255:0]                     top_tile_wdata,
  input  logic                             top_tile_wcredit,
  output logic                             bank_tile_wcredit,

  // Head-tile read data and write acknowledge
  input  logic                             top_tile_rdata_valid,
  input  logic [1:0]                       top_tile_rdata_slot,
  input  logic [255:0]                     top_tile_rdata,
  input  logic                             top_tile_rdata_err,
  output logic                             bank_tile_rdata_valid,
  output logic [1:0]                       bank_tile_rdata_slot,
  output logic [255:0]                     bank_tile_rdata,
  output logic                             bank_tile_rdata_err,
  input  logic                             bank_tile_rcredit,
  output logic                             top_tile_rcredit,
  input  logic                             top_tile_wack_valid,
  input  logic [1:0]                       top_tile_wack_slot,
  output logic                             bank_tile_wack_valid,
  output logic [1:0]                       bank_tile_wack_slot,

  // Control and status
  input  logic                             top_cfg_flush,
  input  logic                             top_cfg_idx_clear,
  output logic                             bank_cfg_flush,
  output logic                             bank_cfg_idx_clear,
  input  logic                             bank_stat_busy,
  input  logic                             bank_stat_resident,
  input  logic                             bank_stat_idx_wait,
  output logic                             top_stat_busy,
  output logic                             top_stat_resident,
  output logic                             top_stat_idx_wait
);

  // Pass the reset on with the traffic, so that a pulse ahead of it is
  // still cleared by the stage or bank that it reaches next.
  always_ff @(posedge clk) begin
    bank_rst_n <= top_rst_n;
  end

  // Register valids, pulses and status
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      bank_lane_valid <= '0;
      top_lane_credit <= '0;
      bank_idx_valid <= 1'b0;
      top_idx_req <= 1'b0;
      top_node_valid <= 1'b0;
      bank_node_credit <= 1'b0;
      top_tile_req_valid <= 1'b0;
      top_tile_wdata_valid <= 1'b0;
      bank_tile_wcredit <= 1'b0;
      bank_tile_rdata_valid <= 1'b0;
      top_tile_rcredit <= 1'b0;
      bank_tile_wack_valid <= 1'b0;
      bank_cfg_flush <= 1'b0;
      bank_cfg_idx_clear <= 1'b0;
      top_stat_busy <= 1'b0;
      top_stat_resident <= 1'b0;
      top_stat_idx_wait <= 1'b0;
    end else begin
      bank_lane_valid <= top_lane_valid;
      top_lane_credit <= bank_lane_credit;
      bank_idx_valid <= top_idx_valid;
      top_idx_req <= bank_idx_req;
      top_node_valid <= bank_node_valid;
      bank_node_credit <= top_node_credit;
      top_tile_req_valid <= bank_tile_req_valid;
      top_tile_wdata_valid <= bank_tile_wdata_valid;
      bank_tile_wcredit <= top_tile_wcredit;
      bank_tile_rdata_valid <= top_tile_rdata_valid;
      top_tile_rcredit <= bank_tile_rcredit;
      bank_tile_wack_valid <= top_tile_wack_valid;
      bank_cfg_flush <= top_cfg_flush;
      bank_cfg_idx_clear <= top_cfg_idx_clear;
      top_stat_busy <= bank_stat_busy;
      top_stat_resident <= bank_stat_resident;
      top_stat_idx_wait <= bank_stat_idx_wait;
    end
  end

  // Register payloads, qualified by their valids
  always_ff @(posedge clk) begin
    bank_lane_data <= top_lane_data;
    bank_idx_data <= top_idx_data;
    top_node_data <= bank_node_data;
    top_node_index <= bank_node_index;
    top_tile_req_write <= bank_tile_req_write;
    top_tile_req_slot <= bank_tile_req_slot;
    top_tile_req_tile <= bank_tile_req_tile;
    top_tile_wdata <= bank_tile_wdata;
    bank_tile_rdata_slot <= top_tile_rdata_slot;
    bank_tile_rdata <= top_tile_rdata;
    bank_tile_rdata_err <= top_tile_rdata_err;
    bank_tile_wack_slot <= top_tile_wack_slot;
  end

endmodule
