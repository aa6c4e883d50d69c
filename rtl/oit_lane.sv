// OIT lane
module oit_lane
  import oit_pkg::*;
#(
  parameter int SOURCES = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Operation candidates and the one picked (one-hot, or none)
  input  logic [SOURCES-1:0]              op_pick,
  input  logic [SOURCES-1:0][1:0]         op_kinds,
  input  logic [SOURCES-1:0][ENTRY_W-1:0] op_entries,
  input  logic [FRAG_W-1:0]               op_frag,
  output logic                            op_accept,

  // Next index
  output logic                            idx_want,
  input  logic                            idx_load,
  input  logic [INDEX_W-1:0]              idx_data,

  // Nodes
  output logic                            node_valid,
  output logic [NODE_W-1:0]               node_data,
  output logic [INDEX_W-1:0]              node_index,
  input  logic                            node_pop,

  // Evicted heads
  output logic                            evict_valid,
  output logic [ENTRY_W-1:0]              evict_entry,
  output logic [INDEX_W-1:0]              evict_head,

  output logic                            busy
);

  localparam int ENTRIES = 1 << ENTRY_W;
  localparam int WORD_W = 64;
  localparam int NODE_DEPTH = 2;

  // Issue stage

  logic [ENTRIES-1:0][1:0] count_table;
  logic                    index_loaded;
  logic [INDEX_W-1:0]      index_value;
  logic [1:0]              node_pending;

  logic [SOURCES-1:0][1:0] source_count;
  logic [SOURCES-1:0]      source_spill;
  logic [1:0]              issue_kind;
  logic [ENTRY_W-1:0]      issue_entry;
  logic                    issue_append;
  logic                    issue_fill;
  logic                    issue_evict;
  logic [1:0]              issue_count;
  logic [1:0]              issue_count_next;
  logic                    issue_spill;
  logic                    issue_room;
  logic                    issue_take;

  // Look up the exact count of every candidate
  // The pick arrives late, so the table is read for all candidates at once
  // and the pick only selects among the results. A FILL never spills and
  // needs no count.
  for (genvar source = 0; source < SOURCES; source++) begin : g_source
    assign source_count[source] = (op_kinds[source] == OP_FILL) ? 2'd0 : count_table[op_entries[source]];
    assign source_spill[source] = (op_kinds[source] == OP_APPEND && source_count[source] == 2'd3) || (op_kinds[source] == OP_EVICT && source_count[source] != 2'd0);
  end

  // Select the picked candidate
  always_comb begin
    issue_kind = '0;
    issue_entry = '0;
    issue_count = '0;
    for (int source = 0; source < SOURCES; source++) begin
      issue_kind = issue_kind | (op_kinds[source] & {2{op_pick[source]}});
      issue_entry = issue_entry | (op_entries[source] & {ENTRY_W{op_pick[source]}});
      issue_count = issue_count | (source_count[source] & {2{op_pick[source]}});
    end
  end

  assign issue_append = issue_kind == OP_APPEND;
  assign issue_fill = issue_kind == OP_FILL;
  assign issue_evict = issue_kind == OP_EVICT;

  // Accept unless a spill finds no index or node room
  assign issue_spill = (op_pick & source_spill) != '0;
  assign issue_room = index_loaded && node_pending != 2'(NODE_DEPTH);
  assign op_accept = rst_n && op_pick != '0 && (!issue_spill || issue_room);
  assign issue_take = op_accept && issue_spill;

  // The bank picks one candidate at most
`ifndef SYNTHESIS
  // Simulation checks start once the reset has been applied at a clock edge, because a simulation may
  // start every register at a random value
  logic checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_on && rst_n)
      assert ((op_pick & (op_pick - 1'b1)) == '0);
  end
`endif

  // Count after the operation
  always_comb begin
    issue_count_next = issue_count;
    if (issue_append)
      issue_count_next = (issue_count == 2'd3) ? 2'd1 : issue_count + 2'd1;
    else if (issue_fill || issue_evict)
      issue_count_next = 2'd0;
  end

  // Update the count table
  always_ff @(posedge clk) begin
    if (!rst_n)
      count_table <= '0;
    else if (op_accept)
      count_table[issue_entry] <= issue_count_next;
  end

  // Next-index register
  // A load wins over a take on the same edge, so a fresh index is never lost.
  always_ff @(posedge clk) begin
    if (!rst_n)
      index_loaded <= 1'b0;
    else if (idx_load)
      index_loaded <= 1'b1;
    else if (issue_take)
      index_loaded <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (idx_load)
      index_value <= idx_data;
  end

  assign idx_want = !index_loaded;

  // Reserve node room from issue until the pop
  always_ff @(posedge clk) begin
    if (!rst_n)
      node_pending <= 2'd0;
    else if (issue_take && !node_pop)
      node_pending <= node_pending + 2'd1;
    else if (node_pop && !issue_take)
      node_pending <= node_pending - 2'd1;
  end

  // Array macros

  logic [2:0][WORD_W-1:0] macro_words;
  logic [WORD_W-1:0]      macro_head;

  logic                   write_valid;
  logic                   write_words_enable;
  logic                   write_head_enable;
  logic [ENTRY_W-1:0]     write_entry;
  logic [2:0][WORD_W-1:0] write_words;
  logic [INDEX_W-1:0]     write_head;

  for (genvar word = 0; word < 3; word++) begin : g_fragment
    oit_regfile_64x64 u_fragment (
      .clk   (clk),
      .ren   (op_accept),
      .raddr (issue_entry),
      .rdata (macro_words[word]),
      .wen   (write_words_enable),
      .waddr (write_entry),
      .wdata (write_words[word])
    );
  end

  oit_regfile_64x64 u_head (
    .clk   (clk),
    .ren   (op_accept),
    .raddr (issue_entry),
    .rdata (macro_head),
    .wen   (write_head_enable),
    .waddr (write_entry),
    .wdata ({32'd0, write_head})
  );

  // Read stage
  // Pipeline data registers load every cycle and are qualified by the valid
  // bits, which keeps op_accept and the valids off a wide enable fan-out.

  logic                   read_valid;
  logic                   read_append;
  logic                   read_fill;
  logic                   read_evict;
  logic [ENTRY_W-1:0]     read_entry;
  logic [FRAG_W-1:0]      read_frag;
  logic [1:0]             read_count;
  logic                   read_spill;
  logic [INDEX_W-1:0]     read_index;

  logic [2:0][WORD_W-1:0] history_words;
  logic [INDEX_W-1:0]     history_head;

  logic                   sort_valid;
  logic [ENTRY_W-1:0]     sort_entry;

  logic                   read_match_sort;
  logic                   read_match_write;
  logic                   read_match_history;
  logic [2:0][WORD_W-1:0] read_words;
  logic [INDEX_W-1:0]     read_head;
  logic                   read_before0;
  logic                   read_before1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= op_accept;
  end

  always_ff @(posedge clk) begin
    read_append <= issue_append;
    read_fill <= issue_fill;
    read_evict <= issue_evict;
    read_entry <= issue_entry;
    read_frag <= op_frag;
    read_count <= issue_count;
    read_spill <= issue_spill;
    read_index <= index_value;
  end

  // Forward the two older results here
  // The result in write-back lands after this read was sampled and the one
  // before it lands on the same edge, which returns the old word. The
  // youngest result, still in the sort stage, is only compared here and
  // selected in the next cycle.
  assign read_match_sort = sort_valid && sort_entry == read_entry;

  // Compare against the two older results a cycle early
  // In the issue cycle they are still in the sort and write-back stages, so
  // the macro data select starts from flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_match_write <= 1'b0;
      read_match_history <= 1'b0;
    end else begin
      read_match_write <= sort_valid && sort_entry == issue_entry;
      read_match_history <= write_valid && write_entry == issue_entry;
    end
  end

  always_comb begin
    if (read_match_write) begin
      read_words = write_words;
      read_head = write_head;
    end else if (read_match_history) begin
      read_words = history_words;
      read_head = history_head;
    end else begin
      read_words = macro_words;
      read_head = macro_head[INDEX_W-1:0];
    end
  end

  // Compare the depth against the read array
  // This serves the sort stage when nothing is forwarded, and keeps the
  // macro read and the data select off the loop.
  assign read_before0 = read_frag[63:32] < read_words[0][31:0];
  assign read_before1 = read_frag[63:32] < read_words[1][31:0];

  // Sort stage

  logic                   sort_append;
  logic                   sort_fill;
  logic                   sort_evict;
  logic [FRAG_W-1:0]      sort_frag;
  logic [1:0]             sort_count;
  logic                   sort_spill;
  logic [INDEX_W-1:0]     sort_index;
  logic                   sort_forward;
  logic [2:0][WORD_W-1:0] sort_read_words;
  logic [INDEX_W-1:0]     sort_read_head;
  logic                   sort_read_before0;
  logic                   sort_read_before1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sort_valid <= 1'b0;
    else
      sort_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    sort_append <= read_append;
    sort_fill <= read_fill;
    sort_evict <= read_evict;
    sort_entry <= read_entry;
    sort_frag <= read_frag;
    sort_count <= read_count;
    sort_spill <= read_spill;
    sort_index <= read_index;
    sort_forward <= read_match_sort;
    sort_read_words <= read_words;
    sort_read_head <= read_head;
    sort_read_before0 <= read_before0;
    sort_read_before1 <= read_before1;
  end

  logic [2:0][WORD_W-1:0] sort_words;
  logic [INDEX_W-1:0]     sort_head;
  logic [WORD_W-1:0]      sort_new;
  logic [31:0]            sort_depth;
  logic                   sort_before0;
  logic                   sort_before1;
  logic                   sort_first;
  logic [2:0][WORD_W-1:0] sort_result_words;
  logic [INDEX_W-1:0]     sort_result_head;

  // Select the array on the one-cycle loop
  assign sort_words = sort_forward ? write_words : sort_read_words;
  assign sort_head = sort_forward ? write_head : sort_read_head;

  // Compare the depth against the two nearest forwarded words
  // The loop from the write-back register runs through this comparator and
  // one select. A spill never inserts, so the third word is never compared.
  assign sort_new = sort_frag[95:32];
  assign sort_depth = sort_frag[63:32];
  assign sort_before0 = sort_forward ? (sort_depth < write_words[0][31:0]) : sort_read_before0;
  assign sort_before1 = sort_forward ? (sort_depth < write_words[1][31:0]) : sort_read_before1;

  // Insert after equal depths
  // Count 0 and a full array (which spills) both leave the new word alone in
  // position 0. Words past the new count are left as they are.
  assign sort_first = sort_count == 2'd0 || sort_count == 2'd3 || sort_before0;
  assign sort_result_words[0] = sort_first ? sort_new : sort_words[0];
  assign sort_result_words[1] = sort_before0 ? sort_words[0] : ((sort_count == 2'd1 || sort_before1) ? sort_new : sort_words[1]);
  assign sort_result_words[2] = sort_before1 ? sort_words[1] : sort_new;

  // Pick the new head
  always_comb begin
    if (sort_spill)
      sort_result_head = sort_index;
    else if (sort_fill)
      sort_result_head = sort_frag[31:0];
    else
      sort_result_head = sort_head;
  end

  // Write-back stage

  logic                   write_evict;
  logic                   spill_valid;

  // Drive the macro write enables straight from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_words_enable <= 1'b0;
      write_head_enable <= 1'b0;
      spill_valid <= 1'b0;
    end else begin
      write_valid <= sort_valid;
      write_words_enable <= sort_valid && sort_append;
      write_head_enable <= sort_valid && (sort_fill || sort_spill);
      spill_valid <= sort_valid && sort_spill;
    end
  end

  always_ff @(posedge clk) begin
    write_entry <= sort_entry;
    write_evict <= sort_evict;
    write_words <= sort_result_words;
    write_head <= sort_result_head;
  end

  // Keep the landed result for one more cycle
  // Its entry match is registered in the read stage.
  always_ff @(posedge clk) begin
    history_words <= write_words;
    history_head <= write_head;
  end

  // Report the head after an eviction
  assign evict_valid = write_valid && write_evict;
  assign evict_entry = write_entry;
  assign evict_head = write_head;

  // Assemble the node from the array before the sort
  // Words past the count are stale in the macros and go out as zero.
  logic [NODE_W-1:0] sort_node;

  assign sort_node[63:0] = sort_words[0];
  assign sort_node[127:64] = (sort_count[1]) ? sort_words[1] : '0;
  assign sort_node[191:128] = (sort_count == 2'd3) ? sort_words[2] : '0;
  assign sort_node[223:192] = sort_head;
  assign sort_node[251:224] = sort_frag[27:0];
  assign sort_node[253:252] = sort_count;
  assign sort_node[255:254] = 2'b00;

  // Node FIFO
  // The node is written into its slot at the end of the sort stage and is
  // counted one cycle later with spill_valid. Room is reserved at issue, so
  // the slot under the write pointer is always free. Pointers keep node_pop
  // away from the wide data registers.

  logic [NODE_DEPTH-1:0][NODE_W-1:0]  node_slot_data;
  logic [NODE_DEPTH-1:0][INDEX_W-1:0] node_slot_index;
  logic [1:0]                         node_count;
  logic                               node_read_pointer;
  logic                               node_write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_count <= 2'd0;
      node_read_pointer <= 1'b0;
      node_write_pointer <= 1'b0;
    end else begin
      node_count <= node_count + {1'b0, spill_valid} - {1'b0, node_pop};
      if (node_pop)
        node_read_pointer <= !node_read_pointer;
      if (sort_valid && sort_spill)
        node_write_pointer <= !node_write_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (sort_valid && sort_spill) begin
      node_slot_data[node_write_pointer] <= sort_node;
      node_slot_index[node_write_pointer] <= sort_index;
    end
  end

  assign node_valid = node_count != 2'd0;
  assign node_data = node_slot_data[node_read_pointer];
  assign node_index = node_slot_index[node_read_pointer];

  assign busy = read_valid || sort_valid || write_valid || node_valid;

endmodule
