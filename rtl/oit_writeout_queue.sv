// Write-out queue
module oit_writeout_queue
  import oit_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [ADDR_W-1:0]        node_base,

  // Node registers of all banks
  input  logic [BANKS-1:0]         node_valid,
  input  logic [BANKS*NODE_W-1:0]  node_data,
  input  logic [BANKS*INDEX_W-1:0] node_index,
  output logic [BANKS-1:0]         node_credit,

  // Queue heads, queue bank q at slice q
  output logic [BANKS-1:0]         head_valid,
  output logic [BANKS*NODE_W-1:0]  head_node,
  output logic [BANKS*ADDR_W-1:0]  head_addr,
  input  logic [BANKS-1:0]         head_pop,

  output logic                     empty
);

  logic [BANKS-1:0] bank_empty;

  oit_queue_bank u_queue_bank0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .node_valid  (node_valid[0]),
    .node_data   (node_data[0*NODE_W +: NODE_W]),
    .node_index  (node_index[0*INDEX_W +: INDEX_W]),
    .node_credit (node_credit[0]),
    .node_base   (node_base),
    .head_valid  (head_valid[0]),
    .head_node   (head_node[0*NODE_W +: NODE_W]),
    .head_addr   (head_addr[0*ADDR_W +: ADDR_W]),
    .head_pop    (head_pop[0]),
    .empty       (bank_empty[0])
  );

  oit_queue_bank u_queue_bank1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .node_valid  (node_valid[1]),
    .node_data   (node_data[1*NODE_W +: NODE_W]),
    .node_index  (node_index[1*INDEX_W +: INDEX_W]),
    .node_credit (node_credit[1]),
    .node_base   (node_base),
    .head_valid  (head_valid[1]),
    .head_node   (head_node[1*NODE_W +: NODE_W]),
    .head_addr   (head_addr[1*ADDR_W +: ADDR_W]),
    .head_pop    (head_pop[1]),
    .empty       (bank_empty[1])
  );

  oit_queue_bank u_queue_bank2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .node_valid  (node_valid[2]),
    .node_data   (node_data[2*NODE_W +: NODE_W]),
    .node_index  (node_index[2*INDEX_W +: INDEX_W]),
    .node_credit (node_credit[2]),
    .node_base   (node_base),
    .head_valid  (head_valid[2]),
    .head_node   (head_node[2*NODE_W +: NODE_W]),
    .head_addr   (head_addr[2*ADDR_W +: ADDR_W]),
    .head_pop    (head_pop[2]),
    .empty       (bank_empty[2])
  );

  oit_queue_bank u_queue_bank3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .node_valid  (node_valid[3]),
    .node_data   (node_data[3*NODE_W +: NODE_W]),
    .node_index  (node_index[3*INDEX_W +: INDEX_W]),
    .node_credit (node_credit[3]),
    .node_base   (node_base),
    .head_valid  (head_valid[3]),
    .head_node   (head_node[3*NODE_W +: NODE_W]),
    .head_addr   (head_addr[3*ADDR_W +: ADDR_W]),
    .head_pop    (head_pop[3]),
    .empty       (bank_empty[3])
  );

  // Count a node still in a node register as queued
  assign empty = (&bank_empty) & ~(|node_valid);

endmodule
