// OIT bank partition
module oit_bank
  import oit_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Scan
  input  logic                             scan_en,
  input  logic                             test_mode,
  input  logic [SCAN_CHAINS_BANK-1:0]      scan_in,
  output logic [SCAN_CHAINS_BANK-1:0]      scan_out,

  // Lane ports
  input  logic [LANES_PER_BANK-1:0]        lane_valid,
  input  logic [LANES_PER_BANK*FRAG_W-1:0] lane_data,
  output logic [LANES_PER_BANK-1:0]        lane_credit,

  // Node indices
  input  logic                             idx_valid,
  input  logic [INDEX_W-1:0]               idx_data,
  output logic                             idx_req,

  // Node port
  output logic                             node_valid,
  output logic [NODE_W-1:0]                node_data,
  output logic [INDEX_W-1:0]               node_index,
  input  logic                             node_credit,

  // Head tiles
  output logic                             tile_req_valid,
  output logic                             tile_req_write,
  output logic [1:0]                       tile_req_slot,
  output logic [TILE_W-1:0]                tile_req_tile,
  output logic                             tile_wdata_valid,
  output logic [255:0]                     tile_wdata,
  input  logic                             tile_wcredit,
  input  logic                             tile_rdata_valid,
  input  logic [1:0]                       tile_rdata_slot,
  input  logic [255:0]                     tile_rdata,
  input  logic                             tile_rdata_err,
  output logic                             tile_rcredit,
  input  logic                             tile_wack_valid,
  input  logic [1:0]                       tile_wack_slot,

  // Control and status
  input  logic                             cfg_flush,
  input  logic                             cfg_idx_clear,
  output logic                             stat_busy,
  output logic                             stat_resident,
  output logic                             stat_idx_wait
);

  localparam int L = LANES_PER_BANK;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Reset tree
  // The port register feeds one registered copy per unit and per lane, so
  // the units leave reset two cycles after the port. The lane input buffers
  // reset from the port itself and keep a fragment sent in the first cycle
  // after reset. The valid outputs are held low from the port register, so
  // the bank goes quiet in the first cycle of a reset.
  logic         bank_rst_n;
  logic         control_rst_n;
  logic         directory_rst_n;
  logic         queue_rst_n;
  logic         fill_rst_n;
  logic         evict_rst_n;
  logic         index_rst_n;
  logic         node_rst_n;
  logic [L-1:0] lane_rst_n;

  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    control_rst_n <= bank_rst_n;
    directory_rst_n <= bank_rst_n;
    queue_rst_n <= bank_rst_n;
    fill_rst_n <= bank_rst_n;
    evict_rst_n <= bank_rst_n;
    index_rst_n <= bank_rst_n;
    node_rst_n <= bank_rst_n;
  end

  // Register control inputs
  logic       flush;
  logic       idx_clear;
  logic       wack_valid;
  logic [1:0] wack_slot;

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      flush <= 1'b0;
      idx_clear <= 1'b0;
      wack_valid <= 1'b0;
    end else begin
      flush <= cfg_flush;
      idx_clear <= cfg_idx_clear;
      wack_valid <= tile_wack_valid;
    end
  end

  always_ff @(posedge clk) begin
    wack_slot <= tile_wack_slot;
  end

  // Lane input buffers

  logic [SLOTS-1:0][TILE_W-1:0]   tags;
  logic                           claim_valid;
  logic [1:0]                     claim_slot;
  logic [TILE_W-1:0]              claim_tile;
  logic [L-1:0]                   cand_valid;
  logic [L-1:0][FRAG_W-1:0]       cand_frag;
  logic [L-1:0][TILE_W-1:0]       cand_tile;
  logic [L-1:0][SLOTS-1:0]        cand_hit;
  logic [L-1:0]                   cand_take;
  logic [L-1:0]                   input_busy;

  for (genvar lane = 0; lane < L; lane++) begin : g_input
    oit_bank_input u_input (
      .clk         (clk),
      .rst_n       (rst_n),
      .port_valid  (lane_valid[lane]),
      .port_frag   (lane_data[FRAG_W * lane +: FRAG_W]),
      .port_credit (lane_credit[lane]),
      .tags        (tags),
      .claim_valid (claim_valid),
      .claim_slot  (claim_slot),
      .claim_tile  (claim_tile),
      .cand_valid  (cand_valid[lane]),
      .cand_frag   (cand_frag[lane]),
      .cand_hit    (cand_hit[lane]),
      .cand_take   (cand_take[lane]),
      .busy        (input_busy[lane])
    );

    assign cand_tile[lane] = frag_tile(cand_frag[lane]);
  end

  // Tile directory

  logic [L-1:0]            cand_append;
  logic [L-1:0]            cand_enqueue;
  logic [L-1:0][1:0]       cand_slot;
  logic [SLOTS-1:0]        slot_landed;
  logic                    enqueue_fire;
  logic [1:0]              enqueue_lane;
  logic                    replay_fire;
  logic                    land_valid;
  logic [1:0]              land_slot;
  logic                    evict_ready;
  logic                    evict_start;
  logic [1:0]              evict_slot;
  logic [TILE_W-1:0]       evict_tile;
  logic                    evict_done;
  logic [1:0]              evict_done_slot;
  logic                    miss_busy;
  logic                    fill_outstanding;
  logic                    directory_resident;
  logic                    unit_tile_req_valid;

  logic                    queue_full;
  logic                    queue_valid;
  logic [FRAG_W-1:0]       queue_frag;
  logic [1:0]              queue_lane;
  logic [1:0]              queue_slot;
  logic                    queue_busy;

  oit_bank_directory u_directory (
    .clk              (clk),
    .rst_n            (directory_rst_n),
    .cand_valid       (cand_valid),
    .cand_tile        (cand_tile),
    .cand_hit         (cand_hit),
    .cand_append      (cand_append),
    .cand_enqueue     (cand_enqueue),
    .cand_slot        (cand_slot),
    .tags             (tags),
    .claim_valid      (claim_valid),
    .claim_slot       (claim_slot),
    .claim_tile       (claim_tile),
    .enqueue_fire     (enqueue_fire),
    .enqueue_slot     (cand_slot[enqueue_lane]),
    .replay_fire      (replay_fire),
    .replay_slot      (queue_slot),
    .slot_landed      (slot_landed),
    .land_valid       (land_valid),
    .land_slot        (land_slot),
    .evict_ready      (evict_ready),
    .evict_start      (evict_start),
    .evict_slot       (evict_slot),
    .evict_tile       (evict_tile),
    .evict_done       (evict_done),
    .evict_done_slot  (evict_done_slot),
    .wack_valid       (wack_valid),
    .wack_slot        (wack_slot),
    .flush            (flush),
    .tile_req_valid   (unit_tile_req_valid),
    .tile_req_write   (tile_req_write),
    .tile_req_slot    (tile_req_slot),
    .tile_req_tile    (tile_req_tile),
    .miss_busy        (miss_busy),
    .fill_outstanding (fill_outstanding),
    .resident         (directory_resident)
  );

  // Fill queue, one enqueue a cycle

  logic [L-1:0] enqueue_request;
  logic [L-1:0] enqueue_grant;

  assign enqueue_request = queue_full ? '0 : cand_enqueue;
  assign enqueue_fire = enqueue_request != '0;

  oit_bank_arbiter #(
    .N (L)
  ) u_enqueue_arbiter (
    .clk         (clk),
    .rst_n       (queue_rst_n),
    .request     (enqueue_request),
    .advance     (enqueue_fire),
    .grant       (enqueue_grant),
    .grant_index (enqueue_lane)
  );

  oit_bank_fill_queue u_fill_queue (
    .clk           (clk),
    .rst_n         (queue_rst_n),
    .enqueue_valid (enqueue_fire),
    .enqueue_frag  (cand_frag[enqueue_lane]),
    .enqueue_lane  (enqueue_lane),
    .enqueue_slot  (cand_slot[enqueue_lane]),
    .full          (queue_full),
    .head_valid    (queue_valid),
    .head_frag     (queue_frag),
    .head_lane     (queue_lane),
    .head_slot     (queue_slot),
    .head_pop      (replay_fire),
    .busy          (queue_busy)
  );

  // Fill engine

  logic [L-1:0]                fill_valid;
  logic [L-1:0][ENTRY_W-1:0]   fill_entry;
  logic [L-1:0][INDEX_W-1:0]   fill_head;
  logic [L-1:0]                fill_accept;
  logic                        fill_busy;
  logic                        unit_tile_rcredit;

  oit_bank_fill_engine u_fill_engine (
    .clk         (clk),
    .rst_n       (fill_rst_n),
    .rdata_valid (tile_rdata_valid),
    .rdata_slot  (tile_rdata_slot),
    .rdata       (tile_rdata),
    .rdata_err   (tile_rdata_err),
    .rcredit     (unit_tile_rcredit),
    .op_valid    (fill_valid),
    .op_entry    (fill_entry),
    .op_head     (fill_head),
    .op_accept   (fill_accept),
    .land_valid  (land_valid),
    .land_slot   (land_slot),
    .busy        (fill_busy)
  );

  // Eviction engine

  logic [L-1:0]                evict_valid;
  logic [L-1:0][ENTRY_W-1:0]   evict_entry;
  logic [L-1:0][FRAG_W-1:0]    evict_frag;
  logic [L-1:0]                evict_accept;
  logic [L-1:0]                head_valid;
  logic [L-1:0][ENTRY_W-1:0]   head_entry;
  logic [L-1:0][INDEX_W-1:0]   head_index;
  logic                        evict_busy;
  logic                        unit_tile_wdata_valid;

  oit_bank_evict_engine u_evict_engine (
    .clk         (clk),
    .rst_n       (evict_rst_n),
    .start       (evict_start),
    .start_slot  (evict_slot),
    .start_tile  (evict_tile),
    .ready       (evict_ready),
    .op_valid    (evict_valid),
    .op_entry    (evict_entry),
    .op_frag     (evict_frag),
    .op_accept   (evict_accept),
    .head_valid  (head_valid),
    .head_entry  (head_entry),
    .head_index  (head_index),
    .wdata_valid (unit_tile_wdata_valid),
    .wdata       (tile_wdata),
    .wcredit     (tile_wcredit),
    .done        (evict_done),
    .done_slot   (evict_done_slot),
    .busy        (evict_busy)
  );

  // Lane operations
  // FILL and EVICT ops come first, then replays from the fill queue, then
  // the lane input. A slot never has ops from two sources at once, so the
  // order only matters for progress. Each lane sees every candidate's entry
  // and looks up their counts while the pick is made.

  localparam int SOURCE_FILL = 0;
  localparam int SOURCE_EVICT = 1;
  localparam int SOURCE_REPLAY = 2;
  localparam int SOURCE_INPUT = 3;

  logic [L-1:0]                         op_valid;
  logic [L-1:0][3:0]                    op_pick;
  logic [L-1:0][3:0][1:0]               op_kinds;
  logic [L-1:0][3:0][ENTRY_W-1:0]       op_entries;
  logic [L-1:0][FRAG_W-1:0]             op_frag;
  logic [L-1:0]                         op_accept;
  logic [L-1:0]                         replay_request;
  logic [L-1:0]                         replay_accept;
  logic [L-1:0]                         input_accept;
  logic [L-1:0]                         idx_want;
  logic [L-1:0]                         idx_load;
  logic [INDEX_W-1:0]                   lane_index;
  logic [L-1:0]                         node_ready;
  logic [L-1:0][NODE_W-1:0]             lane_node_data;
  logic [L-1:0][INDEX_W-1:0]            lane_node_index;
  logic [L-1:0]                         node_pop;
  logic [L-1:0]                         lane_busy;

  // Clear the next-index registers with a lane reset. A restart only comes
  // with the bank idle, when every count is 0 and every node FIFO is empty.
  // The reset is registered to keep the port off the issue cycle, and the
  // index FIFO is already empty when it takes effect.
  always_ff @(posedge clk) begin
    lane_rst_n <= {L{bank_rst_n && !idx_clear}};
  end

  for (genvar lane = 0; lane < L; lane++) begin : g_lane
    logic use_fill;
    logic use_evict;
    logic use_replay;
    logic use_input;

    assign replay_request[lane] = queue_valid && queue_lane == lane && slot_landed[queue_slot];

    // Pick one source
    assign use_fill = fill_valid[lane];
    assign use_evict = !fill_valid[lane] && evict_valid[lane];
    assign use_replay = !fill_valid[lane] && !evict_valid[lane] && replay_request[lane];
    assign use_input = !fill_valid[lane] && !evict_valid[lane] && !replay_request[lane] && cand_append[lane];

    assign op_pick[lane][SOURCE_FILL] = use_fill;
    assign op_pick[lane][SOURCE_EVICT] = use_evict;
    assign op_pick[lane][SOURCE_REPLAY] = use_replay;
    assign op_pick[lane][SOURCE_INPUT] = use_input;
    assign op_valid[lane] = op_pick[lane] != '0;

    // Offer every source's entry
    assign op_kinds[lane][SOURCE_FILL] = OP_FILL;
    assign op_kinds[lane][SOURCE_EVICT] = OP_EVICT;
    assign op_kinds[lane][SOURCE_REPLAY] = OP_APPEND;
    assign op_kinds[lane][SOURCE_INPUT] = OP_APPEND;
    assign op_entries[lane][SOURCE_FILL] = fill_entry[lane];
    assign op_entries[lane][SOURCE_EVICT] = evict_entry[lane];
    assign op_entries[lane][SOURCE_REPLAY] = {queue_slot, frag_pixel(queue_frag)};
    assign op_entries[lane][SOURCE_INPUT] = {cand_slot[lane], frag_pixel(cand_frag[lane])};

    always_comb begin
      if (use_fill)
        op_frag[lane] = {{(FRAG_W - INDEX_W){1'b0}}, fill_head[lane]};
      else if (use_evict)
        op_frag[lane] = evict_frag[lane];
      else if (use_replay)
        op_frag[lane] = queue_frag;
      else
        op_frag[lane] = cand_frag[lane];
    end

    assign fill_accept[lane] = use_fill && op_accept[lane];
    assign evict_accept[lane] = use_evict && op_accept[lane];
    assign replay_accept[lane] = use_replay && op_accept[lane];
    assign input_accept[lane] = use_input && op_accept[lane];
    assign cand_take[lane] = input_accept[lane] || enqueue_grant[lane];

    oit_lane u_lane (
      .clk         (clk),
      .rst_n       (lane_rst_n[lane]),
      .scan_en     (scan_en),
      .op_pick     (op_pick[lane]),
      .op_kinds    (op_kinds[lane]),
      .op_entries  (op_entries[lane]),
      .op_frag     (op_frag[lane]),
      .op_accept   (op_accept[lane]),
      .idx_want    (idx_want[lane]),
      .idx_load    (idx_load[lane]),
      .idx_data    (lane_index),
      .node_valid  (node_ready[lane]),
      .node_data   (lane_node_data[lane]),
      .node_index  (lane_node_index[lane]),
      .node_pop    (node_pop[lane]),
      .evict_valid (head_valid[lane]),
      .evict_entry (head_entry[lane]),
      .evict_head  (head_index[lane]),
      .busy        (lane_busy[lane])
    );
  end

  assign replay_fire = replay_accept != '0;

  // Node indices

  logic unit_idx_req;

  oit_bank_index_fifo u_index_fifo (
    .clk        (clk),
    .rst_n      (index_rst_n),
    .idx_valid  (idx_valid),
    .idx_data   (idx_data),
    .idx_req    (unit_idx_req),
    .clear      (idx_clear),
    .lane_want  (idx_want),
    .lane_load  (idx_load),
    .lane_index (lane_index)
  );

  // Node port

  logic node_busy;
  logic unit_node_valid;

  oit_bank_node_arbiter u_node_arbiter (
    .clk         (clk),
    .rst_n       (node_rst_n),
    .lane_valid  (node_ready),
    .lane_data   (lane_node_data),
    .lane_index  (lane_node_index),
    .lane_pop    (node_pop),
    .node_valid  (unit_node_valid),
    .node_data   (node_data),
    .node_index  (node_index),
    .node_credit (node_credit),
    .busy        (node_busy)
  );

  // Status
  logic status_busy;
  logic status_resident;
  logic status_idx_wait;

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      status_busy <= 1'b0;
      status_resident <= 1'b0;
      status_idx_wait <= 1'b0;
    end else begin
      status_busy <= input_busy != '0 || miss_busy || queue_busy || lane_busy != '0 || fill_outstanding || fill_busy;
      status_resident <= directory_resident || evict_busy || lane_busy != '0 || node_busy;
      status_idx_wait <= (op_valid & ~op_accept & idx_want) != '0;
    end
  end

  // Hold the valid outputs low from the first cycle of a reset
  assign idx_req = unit_idx_req && bank_rst_n;
  assign node_valid = unit_node_valid && bank_rst_n;
  assign tile_req_valid = unit_tile_req_valid && bank_rst_n;
  assign tile_wdata_valid = unit_tile_wdata_valid && bank_rst_n;
  assign tile_rcredit = unit_tile_rcredit && bank_rst_n;
  assign stat_busy = status_busy && bank_rst_n;
  assign stat_resident = status_resident && bank_rst_n;
  assign stat_idx_wait = status_idx_wait && bank_rst_n;

endmodule
