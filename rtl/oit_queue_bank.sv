// Write-out queue bank
module oit_queue_bank
  import oit_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Nodes from the bank's node register
  input  logic                node_valid,
  input  logic [NODE_W-1:0]   node_data,
  input  logic [INDEX_W-1:0]  node_index,
  output logic                node_credit,
  input  logic [ADDR_W-1:0]   node_base,

  // Head of the queue towards the write port
  output logic                head_valid,
  output logic [NODE_W-1:0]   head_node,
  output logic [ADDR_W-1:0]   head_addr,
  input  logic                head_pop,

  output logic                empty
);

  localparam int ENTRIES = NODE_CREDITS;
  localparam int POINTER_W = $clog2(ENTRIES);
  localparam int MACROS = 5;
  localparam int STORED_W = MACROS * 64;

  logic [POINTER_W:0]   count_q;
  logic [POINTER_W-1:0] read_q;
  logic [POINTER_W-1:0] write_q;
  logic                 staged_q;
  logic                 staged_select_q;

  logic [ADDR_W-1:0]    node_addr;
  logic                 bypass;
  logic                 stored;
  logic                 write_hold;
  logic                 write_pop;
  logic                 read_hold;
  logic                 read_pop;
  logic [POINTER_W:0]   count_hold;
  logic [POINTER_W:0]   count_pop;
  logic                 write;
  logic                 read;
  logic [STORED_W-1:0]  write_entry;
  logic [STORED_W-1:0]  read_entry;

  // Form the node address on entry
  assign node_addr = node_base + {3'b000, node_index, 5'b00000};

  // Pass a node straight through while nothing is queued. A copy of staged_q
  // drives the wide head multiplexer, so that the pointer logic keeps a light load.
  assign bypass = node_valid & (count_q == '0) & ~staged_q;
  assign head_valid = staged_q | bypass;
  assign head_node = staged_select_q ? read_entry[NODE_W-1:0] : node_data;
  assign head_addr = staged_select_q ? read_entry[NODE_W +: ADDR_W] : node_addr;

  // Queue what did not leave, and fetch the next head. Both outcomes are
  // formed ahead, because the pop comes back from the write port late in the cycle.
  assign stored = count_q != '0;
  assign write_hold = node_valid;
  assign write_pop = node_valid & ~bypass;
  assign read_hold = stored & ~staged_q;
  assign read_pop = stored;
  assign count_hold = count_q + (POINTER_W + 1)'(write_hold) - (POINTER_W + 1)'(read_hold);
  assign count_pop = count_q + (POINTER_W + 1)'(write_pop) - (POINTER_W + 1)'(read_pop);

  assign write = head_pop ? write_pop : write_hold;
  assign read = head_pop ? read_pop : read_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      read_q <= '0;
      write_q <= '0;
      staged_q <= 1'b0;
      staged_select_q <= 1'b0;
    end else begin
      count_q <= head_pop ? count_pop : count_hold;
      if (read) begin
        read_q <= read_q + 1'b1;
      end
      if (write) begin
        write_q <= write_q + 1'b1;
      end
      staged_q <= head_pop ? read_pop : (read_hold | staged_q);
      staged_select_q <= head_pop ? read_pop : (read_hold | staged_q);
    end
  end

  // Store node, address and spare bits across five macros
  assign write_entry = {{(STORED_W - NODE_W - ADDR_W){1'b0}}, node_addr, node_data};

  for (genvar m = 0; m < MACROS; m++) begin : gen_macro
    oit_regfile_128x64 u_regfile (
      .clk   (clk),
      .ren   (read),
      .raddr (read_q),
      .rdata (read_entry[m*64 +: 64]),
      .wen   (write),
      .waddr (write_q),
      .wdata (write_entry[m*64 +: 64])
    );
  end

  // Return a credit for every node that leaves
  assign node_credit = head_valid & head_pop;

  assign empty = ~stored & ~staged_q;

endmodule
